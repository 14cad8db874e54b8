# ==============================================================================
# handoff.mk
# Router sessions that write the hand-off views
# ==============================================================================

ifndef LAYPNR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# HANDOFF_SESSION SCRIPT: one router session with a pinned thread count. The
# final databases are the router's own and open only in the router.
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_SESSION  = $(LAYPNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
