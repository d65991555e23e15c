# ============================================================================
# route.mk : router options for clock tree and routing stages
# ============================================================================

# The tree builder trades skew for slack unless bounded. 30 ps keeps every
# port register within the sign-off port skew window. Each level's route.mk
# names the tree's buffers (CTS_BUF_LIST), which the sub-make fills in.
ROUTER_CTS_ARGS := -max_skew 30 -buf_list {$$(CTS_BUF_LIST)}

# $(1) level, $(2) design name, $(3) flow target, $(4) threads
define orfs_route
$(call orfs,$(1),$(2)) DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) NUM_CORES=$(4) CTS_ARGS='$(ROUTER_CTS_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/post_detail_route.tcl) ROUTER_GRT_TCL=$(abspath tools/hooks/grt_repair.tcl) $(3)
endef
