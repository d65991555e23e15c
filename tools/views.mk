# ============================================================================
# views.mk : router command of the hand-off views and acceptance
# ============================================================================
VIEWS_THREADS ?= $(THREADS)
VIEWS_ROUTER  := $(ROUTER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Timer setting sourced by every views and acceptance session
VIEWS_TIMER   := $(abspath tools/hooks/table_timing.tcl)
