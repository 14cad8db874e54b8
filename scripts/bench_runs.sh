#!/usr/bin/env bash
# ==============================================================================
# bench_runs.sh
# Runs each bench entry and counts the verdicts
# ==============================================================================

# Each line on standard input is one run's plusargs. The command runs once for
# each, with the run's plusargs and then the common ones, and its log goes to
# OUT_DIR/NAME.log, named as sign-off names runs.
set -uo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: bench_runs.sh OUT_DIR [PLUSARG ...] -- COMMAND ..." >&2
    exit 2
fi
out_dir=$1
shift
common=()
while [[ $# -gt 0 && $1 != -- ]]; do
    common+=("$1")
    shift
done
shift
mkdir -p "$out_dir"

passed=0
failed=0
while read -r plusargs; do
    [[ -z $plusargs ]] && continue
    name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
    log=$out_dir/$name.log
    # shellcheck disable=SC2086
    "$@" $plusargs "${common[@]}" < /dev/null > "$log" 2>&1
    status=$?
    if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, $log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
