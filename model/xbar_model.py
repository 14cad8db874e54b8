# ------------------------------------------------------------------------------
# xbar_model.py
# Cycle-exact reference model of the switching core
# ------------------------------------------------------------------------------

import collections
import dataclasses
import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# ==============================================================================
# Parameters
# ==============================================================================

PORTS           = 16
PLANES          = 8
BEATS           = 8
LANE_DATA       = 64
COUNT_WIDTH     = 6
COUNT_MAX       = (1 << COUNT_WIDTH) - 1
LEAD            = 2
STARVE_LIMIT    = 64
FRAME_ORDER     = (0, 1, 2, 6, 3, 4, 5, 7)
SWITCHED_PLANES = (6, 7)
ERR_WIDTH       = 16
SW_READY_DELAY  = 4
IN_FLIGHT       = 12
LOSS_WINDOW     = IN_FLIGHT + 2
LOSS_MAX        = 63
CLOCK_MHZ       = 850
CELL_BITS       = BEATS * LANE_DATA

ALL_PLANES     = (1 << PLANES) - 1
SWITCHED_MASK  = sum(1 << plane for plane in SWITCHED_PLANES)
FRAME_POSITION = {plane: position for position, plane in enumerate(FRAME_ORDER)}
HISTORY        = 32
NO_CELL        = np.iinfo(np.int64).max

# DISTANCE[pointer, port] is the number of places from the pointer to the port
DISTANCE = (np.arange(PORTS)[None, :] - np.arange(PORTS)[:, None]) % PORTS


class ModelError(Exception):
    pass


@dataclasses.dataclass
class Config:
    iterations: int = 2
    pointer_sets: int = 2
    starvation_token: bool = True

    def __post_init__(self):
        if not 2 <= self.iterations <= 4:
            raise ValueError("iterations must be 2 to 4")
        if self.pointer_sets not in (1, 2):
            raise ValueError("pointer_sets must be 1 or 2")


def plane_on(mask, plane):
    return (mask >> plane) & 1 == 1


def round_robin(candidates, pointers):
    distance = np.where(candidates, DISTANCE[pointers], PORTS)
    winner = distance.argmin(axis=1)
    found = distance[np.arange(len(pointers)), winner] < PORTS
    return np.where(found, winner, -1)


def payload(cells, beats):
    key = (np.asarray(cells, np.int64) * BEATS + beats).astype(np.uint64)
    value = key * np.uint64(0x9E3779B97F4A7C15) + np.uint64(0x632BE59BD9B4E019)
    value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return value ^ (value >> np.uint64(31))


def parity_of(data):
    return (np.bitwise_count(data) & 1).astype(np.uint8)


# ==============================================================================
# Matcher
# ==============================================================================

class Matching:
    def __init__(self, plane, pointer_set, requests):
        self.plane = plane
        self.pointer_set = pointer_set
        self.requests = requests
        self.stage = 0
        self.cancelled = False
        self.grants = None
        self.input_match = np.full(PORTS, -1, np.intp)
        self.output_match = np.full(PORTS, -1, np.intp)

    def grant(self, pointers):
        free = (self.requests
                & (self.input_match < 0)[:, None]
                & (self.output_match < 0)[None, :])
        chosen = round_robin(free.T, pointers)
        outputs = np.flatnonzero(chosen >= 0)
        self.grants = np.zeros((PORTS, PORTS), bool)
        self.grants[chosen[outputs], outputs] = True

    def accept(self, pointers):
        chosen = round_robin(self.grants, pointers)
        inputs = np.flatnonzero(chosen >= 0)
        outputs = chosen[inputs]
        self.input_match[inputs] = outputs
        self.output_match[outputs] = inputs
        return inputs, outputs

    def matched(self):
        pairs = np.zeros((PORTS, PORTS), bool)
        inputs = np.flatnonzero(self.input_match >= 0)
        pairs[inputs, self.input_match[inputs]] = True
        return pairs


# ==============================================================================
# Scheduler
# ==============================================================================

class Scheduler:
    def __init__(self, config, plane_mask=ALL_PLANES):
        self.config = config
        self.exit_stage = 2 * config.iterations
        self.last_accept = self.exit_stage - 1
        self.swap_position = [(FRAME_POSITION[plane] + self.exit_stage + LEAD) % PLANES
                              for plane in range(PLANES)]
        self.reset(plane_mask)

    def reset(self, plane_mask):
        sets = self.config.pointer_sets
        self.count = np.zeros((PORTS, PORTS), np.int16)
        self.returns = np.zeros((PORTS, PORTS), np.int16)
        self.grant_pointer = np.zeros((sets, PORTS), np.intp)
        self.accept_pointer = np.zeros((sets, PORTS), np.intp)
        self.pipeline = []
        self.token = None
        self.token_pointer = 0
        self.token_pending = False
        self.token_idle = 0
        self.frame_position = 0
        self.mask_effective = plane_mask
        self.port_valid = np.zeros(PORTS, bool)
        self.port_dest = np.zeros(PORTS, np.intp)
        self.sw_ready_count = 0
        self.iso_previous = False
        self.switched_grants = collections.deque([0] * LOSS_WINDOW, maxlen=LOSS_WINDOW)
        self.loss_window = 0
        self.loss_carry = 0

        # registered outputs
        self.req_ready = False
        self.gnt_valid = np.zeros(PORTS, bool)
        self.gnt_dest = np.zeros(PORTS, np.intp)
        self.gnt_plane = 0
        self.rv_load = 0
        self.rv_swap = 0
        self.rv_valid = np.zeros(PORTS, bool)
        self.rv_src = np.zeros(PORTS, np.intp)
        self.sw_tile_rst_n = False
        self.plane_enabled = 0
        self.sw_drained = False
        self.overflow_count = 0
        self.cancel_pulse = False
        self.isolation_loss_count = 0

    def enabled_planes(self, iso_sync, sw_rst_sync_n):
        mask = self.mask_effective
        if iso_sync or not sw_rst_sync_n or self.sw_ready_count < SW_READY_DELAY:
            mask &= ~SWITCHED_MASK
        return mask & ALL_PLANES

    def holdings(self):
        total = self.count.astype(np.int32)
        for matching in self.pipeline:
            total += matching.requests
        inputs = np.flatnonzero(self.port_valid)
        total[inputs, self.port_dest[inputs]] += 1
        return total

    def clock(self, rst_n, req_valid, req_dest, plane_mask, iso_sync, sw_rst_sync_n):
        if not rst_n:
            self.reset(plane_mask)
            return

        position = self.frame_position
        plane = FRAME_ORDER[position]
        enabled = self.enabled_planes(iso_sync, sw_rst_sync_n)

        # port register
        arrival = np.zeros((PORTS, PORTS), bool)
        inputs = np.flatnonzero(self.port_valid)
        arrival[inputs, self.port_dest[inputs]] = True

        # request formation
        issue = np.zeros((PORTS, PORTS), bool)
        entering = None
        if plane_on(enabled, plane):
            issue = (self.count > 0) | arrival
            if self.token is not None and issue[self.token]:
                token_input, token_output = self.token
                issue[token_input, :] = False
                issue[:, token_output] = False
                issue[token_input, token_output] = True
            pointer_set = position % 2 if self.config.pointer_sets == 2 else 0
            entering = Matching(plane, pointer_set, issue)

        # grant and accept stages
        active = ([entering] if entering is not None else []) + self.pipeline
        pointer_moves = []
        finishing = None
        leaving = None
        for matching in active:
            stage = matching.stage
            if stage == self.exit_stage:
                leaving = matching
            elif stage % 2 == 0:
                matching.grant(self.grant_pointer[matching.pointer_set])
            else:
                matched_inputs, matched_outputs = matching.accept(
                    self.accept_pointer[matching.pointer_set])
                if stage == 1:
                    pointer_moves.append((matching.pointer_set, matched_inputs, matched_outputs))
                if stage == self.last_accept:
                    matching.cancelled = not plane_on(enabled, matching.plane)
                    finishing = matching

        # returns of the leaving matching
        granted = np.zeros((PORTS, PORTS), bool)
        returned = np.zeros((PORTS, PORTS), bool)
        if leaving is not None:
            if leaving.cancelled:
                returned = leaving.requests
            else:
                granted = leaving.matched()
                returned = leaving.requests & ~granted

        # VOQ counters
        # A link layer over its cap can leave requests in flight on a full
        # counter, so a return can overflow it too. The counter saturates and
        # every input with a dropped arrival or return counts once.
        total = self.count + arrival - issue + returned
        overflow = total > COUNT_MAX
        count_next = np.minimum(total, COUNT_MAX).astype(np.int16)

        # starvation token
        # The holder's pending state is registered before the idle count sees
        # it, so a holder is released once it has shown no cell for
        # 2 x iterations + 1 cycles from the hand-out, and one cycle later
        # when its last cell leaves while it holds the token.
        token_next = self.token
        holding = self.token is not None
        token_empty = (holding and not self.token_pending
                       and self.token_idle == self.exit_stage + 1)
        if token_empty:
            token_next = None
        if leaving is not None:
            self.returns[granted] = 0
            self.returns[returned] = np.minimum(self.returns[returned] + 1, STARVE_LIMIT)
            if holding and granted[self.token]:
                token_next = None
        if self.config.starvation_token and self.token is None:
            # Pick from the updated return counters, so that a VOQ granted in
            # this cycle cannot take the token with no cell left to request.
            saturated = np.flatnonzero(self.returns.ravel() >= STARVE_LIMIT)
            if saturated.size:
                chosen = saturated[np.argmin((saturated - self.token_pointer) % (PORTS * PORTS))]
                token_next = divmod(int(chosen), PORTS)
                self.token_pointer = (int(chosen) + 1) % (PORTS * PORTS)

        # drain and isolation losses
        # Cells of the last LOSS_WINDOW grant cycles are counted, because the
        # clamps act on the raw iso_req up to two cycles before iso_sync. The
        # count is registered once and leaves at most LOSS_MAX a cycle.
        switched_now = 0
        if self.gnt_plane in SWITCHED_PLANES:
            switched_now = int(self.gnt_valid.sum())
        self.switched_grants.append(switched_now)
        in_flight = sum(list(self.switched_grants)[-IN_FLIGHT:])
        loss_total = self.loss_carry + self.loss_window
        lost = min(loss_total, LOSS_MAX)
        in_pipeline = any(matching.plane in SWITCHED_PLANES
                          for matching in active if matching.stage < self.exit_stage)
        drained = not in_pipeline and in_flight == 0

        # pointer update
        for pointer_set, matched_inputs, matched_outputs in pointer_moves:
            self.accept_pointer[pointer_set, matched_inputs] = (matched_outputs + 1) % PORTS
            self.grant_pointer[pointer_set, matched_outputs] = (matched_inputs + 1) % PORTS

        # pipeline advance
        self.pipeline = [matching for matching in active if matching is not leaving]
        for matching in self.pipeline:
            matching.stage += 1

        # state update
        pending = False
        if holding:
            pending = self.count[self.token] > 0 or arrival[self.token]
        self.count = count_next
        self.token_idle = 0 if not holding or self.token_pending else self.token_idle + 1
        self.token_pending = bool(pending)
        self.token = token_next
        self.port_valid = np.asarray(req_valid, bool) & self.req_ready
        self.port_dest = np.asarray(req_dest, np.intp).copy()
        if position == PLANES - 1:
            self.mask_effective = plane_mask
        self.frame_position = (position + 1) % PLANES
        self.sw_tile_rst_n = bool(sw_rst_sync_n) or (self.sw_tile_rst_n and not drained)
        if sw_rst_sync_n:
            self.sw_ready_count = min(self.sw_ready_count + 1, SW_READY_DELAY)
        else:
            self.sw_ready_count = 0
        self.loss_window = sum(self.switched_grants) if iso_sync and not self.iso_previous else 0
        self.loss_carry = loss_total - lost
        self.iso_previous = bool(iso_sync)

        # registered outputs
        # An empty matching is neither loaded nor counted when cancelled. The
        # bus registers load only with a route vector and hold otherwise.
        self.req_ready = True
        nonempty = finishing is not None and bool((finishing.input_match >= 0).any())
        self.gnt_valid = np.zeros(PORTS, bool)
        self.rv_load = 0
        if nonempty and not finishing.cancelled:
            self.gnt_valid = finishing.input_match >= 0
            self.gnt_dest = np.where(self.gnt_valid, finishing.input_match, 0)
            self.gnt_plane = finishing.plane
            self.rv_load = 1 << finishing.plane
            self.rv_valid = finishing.output_match >= 0
            self.rv_src = np.where(self.rv_valid, finishing.output_match, 0)
        self.rv_swap = sum(1 << tile for tile in range(PLANES)
                           if self.swap_position[tile] == self.frame_position)
        self.plane_enabled = enabled
        self.sw_drained = drained
        self.overflow_count = int(overflow.any(axis=1).sum())
        self.cancel_pulse = nonempty and finishing.cancelled
        self.isolation_loss_count = lost


# ==============================================================================
# Lanes and tiles
# ==============================================================================

class Lanes:
    def __init__(self):
        shape = (PLANES, HISTORY, PORTS)
        self.valid = np.zeros(shape, bool)
        self.cell = np.full(shape, -1, np.int64)
        self.beat = np.zeros(shape, np.int64)
        self.data = np.zeros(shape, np.uint64)
        self.parity = np.zeros(shape, np.uint8)

    def drive(self, plane, start, inputs, cells, parity_flips):
        rows = (start + np.arange(BEATS)) % HISTORY
        index = (plane, rows[:, None], inputs[None, :])
        if self.valid[index].any():
            raise ModelError(f"two cells overlap on a lane of plane {plane} at cycle {start}")
        beats = np.broadcast_to(np.arange(BEATS)[:, None], (BEATS, len(inputs)))
        data = payload(cells[None, :], beats)
        self.valid[index] = True
        self.cell[index] = cells[None, :]
        self.beat[index] = beats
        self.data[index] = data
        self.parity[index] = parity_of(data) ^ parity_flips

    def clear(self, cycle):
        row = cycle % HISTORY
        self.valid[:, row] = False
        self.cell[:, row] = -1


class Tile:
    def __init__(self, plane):
        self.plane = plane
        self.shadow_loaded = False
        self.shadow_valid = np.zeros(PORTS, bool)
        self.shadow_src = np.zeros(PORTS, np.intp)
        self.in_reset = np.zeros(HISTORY, bool)
        self.reset_samples = [True, True]
        self.slots = collections.deque()

    def clock(self, cycle, in_reset, load, swap, rv_valid, rv_src):
        self.in_reset[cycle % HISTORY] = in_reset
        if in_reset:
            self.shadow_loaded = False
            return
        if swap:
            if self.shadow_loaded:
                self.slots.append((cycle, self.shadow_valid, self.shadow_src))
            else:
                self.slots.append((cycle, np.zeros(PORTS, bool), np.zeros(PORTS, np.intp)))
            self.shadow_loaded = False
        if load:
            self.shadow_valid = rv_valid.copy()
            self.shadow_src = rv_src.copy()
            self.shadow_loaded = True


# ==============================================================================
# Core
# ==============================================================================

@dataclasses.dataclass
class Pins:
    rst_n: bool = True
    sw_rst_n: bool = True
    iso_req: bool = False
    plane_mask: int = ALL_PLANES


class ErrorCounters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.parity = [0] * PLANES
        self.overflows = 0
        self.cancelled = 0
        self.isolation_losses = 0
        self.error_ports = 0

    @staticmethod
    def add(value, amount):
        return (value + int(amount)) % (1 << ERR_WIDTH)


class Core:
    def __init__(self, config, pins):
        self.config = config
        self.scheduler = Scheduler(config, pins.plane_mask)
        self.tiles = [Tile(plane) for plane in range(PLANES)]
        self.lanes = Lanes()
        self.errors = ErrorCounters()
        self.iso_raw = np.zeros(HISTORY, bool)
        self.rst_samples = [True, True]
        self.iso_samples = [pins.iso_req, pins.iso_req]
        self.sw_samples = [pins.sw_rst_n, pins.sw_rst_n]
        self.mask_samples = [pins.plane_mask, pins.plane_mask]

    def clock(self, cycle, pins, req_valid, req_dest, scoreboard):
        scheduler = self.scheduler

        # synchronizers
        rst_sync_n = pins.rst_n and all(self.rst_samples)
        iso_sync = self.iso_samples[1]
        sw_rst_sync_n = self.sw_samples[1]
        plane_mask = self.mask_samples[1]
        self.iso_raw[cycle % HISTORY] = pins.iso_req

        # tiles
        for tile in self.tiles:
            raw_n = pins.rst_n and (tile.plane not in SWITCHED_PLANES or scheduler.sw_tile_rst_n)
            tile_sync_n = raw_n and all(tile.reset_samples)
            tile.reset_samples = [raw_n, tile.reset_samples[0]]
            tile.clock(cycle, not tile_sync_n,
                       plane_on(scheduler.rv_load, tile.plane),
                       plane_on(scheduler.rv_swap, tile.plane),
                       scheduler.rv_valid, scheduler.rv_src)
            while tile.slots and tile.slots[0][0] + BEATS + 1 <= cycle:
                self.finish_slot(tile, *tile.slots.popleft(), scoreboard)

        # error counters
        errors = self.errors
        errors.overflows = errors.add(errors.overflows, scheduler.overflow_count)
        errors.cancelled = errors.add(errors.cancelled, scheduler.cancel_pulse)
        errors.isolation_losses = errors.add(errors.isolation_losses,
                                             scheduler.isolation_loss_count)
        if not rst_sync_n:
            errors.clear()

        scheduler.clock(rst_sync_n, req_valid, req_dest, plane_mask, iso_sync, sw_rst_sync_n)

        self.rst_samples = [pins.rst_n, self.rst_samples[0]]
        self.iso_samples = [pins.iso_req, self.iso_samples[0]]
        self.sw_samples = [pins.sw_rst_n, self.sw_samples[0]]
        self.mask_samples = [pins.plane_mask, self.mask_samples[0]]
        self.lanes.clear(cycle + HISTORY // 2)

    def finish_slot(self, tile, swap_cycle, route_valid, route_src, scoreboard):
        plane = tile.plane
        beat_index = np.arange(BEATS)
        rows = (swap_cycle + beat_index) % HISTORY
        lane_valid = self.lanes.valid[plane, rows]
        lane_cell = self.lanes.cell[plane, rows]
        lane_beat = self.lanes.beat[plane, rows]
        lane_data = self.lanes.data[plane, rows]
        lane_parity = self.lanes.parity[plane, rows]

        # Beat b is captured at the end of cycle s+b and crosses in cycle s+b+1.
        # The route vector was written at s-2, so a reset from s-2 on loses it.
        window = self.tiles[plane].in_reset[(swap_cycle - 2 + np.arange(BEATS + 4)) % HISTORY]
        vector_alive = ~np.logical_or.accumulate(window)[3:3 + BEATS]
        captured = ~window[2:2 + BEATS] & ~window[3:3 + BEATS]
        clamped = np.zeros(BEATS, bool)
        if plane in SWITCHED_PLANES:
            clamped = self.iso_raw[(swap_cycle + 2 + beat_index) % HISTORY]

        # parity check on every lane
        odd = (parity_of(lane_data) ^ lane_parity) == 1
        bad = lane_valid & odd & captured[:, None] & ~clamped[:, None]
        errors = self.errors
        errors.parity[plane] = errors.add(errors.parity[plane], bad.sum())
        for port in np.flatnonzero(bad.any(axis=0)):
            errors.error_ports |= 1 << int(port)

        # crossbar
        out_valid = (route_valid[None, :] & lane_valid[:, route_src]
                     & vector_alive[:, None] & ~clamped[:, None])
        present = np.flatnonzero(out_valid.any(axis=0))
        if present.size == 0:
            return
        out_cell = lane_cell[:, route_src]
        complete = (out_valid.all(axis=0)
                    & (out_cell == out_cell[0]).all(axis=0)
                    & (lane_beat[:, route_src] == beat_index[:, None]).all(axis=0)
                    & (lane_data[:, route_src] == payload(out_cell, beat_index[:, None])).all(axis=0))
        for output in present:
            scoreboard.deliver(swap_cycle, plane, int(output), int(route_src[output]),
                               int(out_cell[0, output]), bool(complete[output]))


# ==============================================================================
# Link layers and scoreboard
# ==============================================================================

class Scoreboard:
    def __init__(self):
        self.source = []
        self.dest = []
        self.sequence = []
        self.arrival = []
        self.report = []
        self.grant = []
        self.plane = []
        self.route = []
        self.next_sequence = np.zeros((PORTS, PORTS), np.int64)
        self.last_delivered = np.full((PORTS, PORTS), -1, np.int64)
        self.delivered_count = 0
        self.damaged = 0
        self.gaps = 0
        self.errors = []
        self.parity_injected = [0] * PLANES

    def new_cell(self, cycle, source, dest):
        cell = len(self.source)
        self.source.append(source)
        self.dest.append(dest)
        self.sequence.append(int(self.next_sequence[source, dest]))
        self.next_sequence[source, dest] += 1
        self.arrival.append(cycle)
        self.report.append(None)
        self.grant.append(None)
        self.plane.append(None)
        self.route.append(None)
        return cell

    def deliver(self, swap_cycle, plane, output, source, cell, complete):
        if not complete:
            self.damaged += 1
            return
        if self.route[cell] is not None:
            self.errors.append(f"cell {cell} delivered twice")
            return
        if self.dest[cell] != output or self.source[cell] != source:
            self.errors.append(f"cell {cell} from {self.source[cell]} to {self.dest[cell]} "
                               f"arrived at output {output} from input {source}")
        if self.plane[cell] != plane:
            self.errors.append(f"cell {cell} granted on plane {self.plane[cell]} "
                               f"crossed plane {plane}")
        last = self.last_delivered[source, output]
        sequence = self.sequence[cell]
        if sequence <= last:
            self.errors.append(f"cell {cell} of VOQ ({source},{output}) out of order")
        else:
            self.gaps += sequence - last - 1
            self.last_delivered[source, output] = sequence
        self.route[cell] = swap_cycle + 1
        self.delivered_count += 1

    def delivered_between(self, first, last):
        # the last beat leaves the tile eight cycles after the vector is in force
        return sum(1 for route in self.route
                   if route is not None and first <= route + BEATS <= last)


class LinkLayers:
    def __init__(self, scoreboard, lanes, cap=COUNT_MAX, parity_error_rate=0.0, rng=None):
        self.scoreboard = scoreboard
        self.lanes = lanes
        self.cap = cap
        self.parity_error_rate = parity_error_rate
        self.rng = rng if rng is not None else np.random.default_rng(0)
        self.queues = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.unreported = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.oldest = np.full((PORTS, PORTS), NO_CELL, np.int64)
        self.reported = np.zeros((PORTS, PORTS), np.int64)
        self.ready_previous = False

    def arrive(self, cycle, source, dest):
        cell = self.scoreboard.new_cell(cycle, source, dest)
        self.queues[source][dest].append(cell)
        self.unreported[source][dest].append(cell)
        if self.oldest[source, dest] == NO_CELL:
            self.oldest[source, dest] = cell

    def queued(self, source, dest):
        return len(self.queues[source][dest])

    def forget(self):
        self.reported[:] = 0
        for source in range(PORTS):
            for dest in range(PORTS):
                queue = self.queues[source][dest]
                self.unreported[source][dest] = collections.deque(queue)
                self.oldest[source, dest] = queue[0] if queue else NO_CELL

    def cycle(self, cycle, scheduler):
        scoreboard = self.scoreboard

        # re-report after a scheduler reset
        if self.ready_previous and not scheduler.req_ready:
            self.forget()
        self.ready_previous = scheduler.req_ready

        # grants
        inputs = np.flatnonzero(scheduler.gnt_valid)
        if inputs.size:
            plane = scheduler.gnt_plane
            cells = []
            for source in inputs:
                dest = int(scheduler.gnt_dest[source])
                if self.reported[source, dest] == 0:
                    raise ModelError(f"cycle {cycle}: grant for VOQ ({source},{dest}) "
                                     f"with no reported cell")
                self.reported[source, dest] -= 1
                cell = self.queues[source][dest].popleft()
                scoreboard.grant[cell] = cycle
                scoreboard.plane[cell] = plane
                cells.append(cell)
            flips = np.zeros((BEATS, inputs.size), np.uint8)
            if self.parity_error_rate:
                flips = (self.rng.random((BEATS, inputs.size)) < self.parity_error_rate)
                flips = flips.astype(np.uint8)
                scoreboard.parity_injected[plane] += int(flips.sum())
            self.lanes.drive(plane, cycle + LEAD, inputs, np.array(cells, np.int64), flips)

        # reports, oldest unreported cell among the VOQs below the cap
        req_valid = np.zeros(PORTS, bool)
        req_dest = np.zeros(PORTS, np.intp)
        if not scheduler.req_ready:
            return req_valid, req_dest
        candidates = self.oldest
        if self.cap is not None:
            candidates = np.where(self.reported < self.cap, candidates, NO_CELL)
        dests = candidates.argmin(axis=1)
        for source in np.flatnonzero(candidates[np.arange(PORTS), dests] != NO_CELL):
            dest = int(dests[source])
            pending = self.unreported[source][dest]
            cell = pending.popleft()
            self.oldest[source, dest] = pending[0] if pending else NO_CELL
            req_valid[source] = True
            req_dest[source] = dest
            self.reported[source, dest] += 1
            scoreboard.report[cell] = cycle
        return req_valid, req_dest


# ==============================================================================
# Traffic
# ==============================================================================

class PermutationTraffic:
    def __init__(self, load, rng):
        self.load = load
        self.rng = rng
        self.permutation = np.arange(PORTS)

    def __call__(self, cycle, links):
        if cycle % BEATS == 0:
            self.permutation = self.rng.permutation(PORTS)
        whole = int(self.load)
        extra = self.rng.random(PORTS) < self.load - whole
        for source in range(PORTS):
            for _ in range(whole + int(extra[source])):
                links.arrive(cycle, source, int(self.permutation[source]))


class TopUp:
    def __init__(self, pairs, depth=COUNT_MAX + 8):
        self.pairs = list(pairs)
        self.depth = depth

    def __call__(self, cycle, links):
        for source, dest in self.pairs:
            while links.queued(source, dest) < self.depth:
                links.arrive(cycle, source, dest)


class Scripted:
    def __init__(self, arrivals):
        self.arrivals = collections.defaultdict(list)
        for cycle, source, dest in arrivals:
            self.arrivals[cycle].append((source, dest))

    def __call__(self, cycle, links):
        for source, dest in self.arrivals.get(cycle, ()):
            links.arrive(cycle, source, dest)


class RandomTraffic:
    def __init__(self, rate, rng, sources=range(PORTS), dests=range(PORTS)):
        self.rate = rate
        self.rng = rng
        self.sources = list(sources)
        self.dests = np.array(list(dests))

    def __call__(self, cycle, links):
        for source in self.sources:
            if self.rng.random() < self.rate:
                links.arrive(cycle, source, int(self.rng.choice(self.dests)))


# ==============================================================================
# System
# ==============================================================================

class System:
    def __init__(self, config=None, traffic=(), seed=1, cap=COUNT_MAX,
                 parity_error_rate=0.0, pins=None):
        self.config = config if config is not None else Config()
        self.pins = pins if pins is not None else Pins()
        self.core = Core(self.config, self.pins)
        self.scoreboard = Scoreboard()
        self.links = LinkLayers(self.scoreboard, self.core.lanes, cap, parity_error_rate,
                                np.random.default_rng(seed))
        self.traffic = list(traffic)
        self.monitors = []
        self.matches = []
        self.cycle = 0

    @property
    def scheduler(self):
        return self.core.scheduler

    def step(self):
        cycle = self.cycle
        for monitor in self.monitors:
            monitor(self)
        for source in self.traffic:
            source(cycle, self.links)
        req_valid, req_dest = self.links.cycle(cycle, self.scheduler)
        self.matches.append(int(self.scheduler.gnt_valid.sum()))
        self.core.clock(cycle, self.pins, req_valid, req_dest, self.scoreboard)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def gigabits_per_second(cells, cycles):
    return cells * CELL_BITS * CLOCK_MHZ / 1000.0 / cycles
