# ============================================================================
# route.mk : router options for clock tree and routing stages
# ============================================================================

# The tree builder trades skew for slack unless bounded. 30 ps keeps every
# port register within the sign-off port skew window. Its LVT buffers took
# the partitions' insertion delay from about 280 to 210 ps, and the top's
# from 580 to 380 ps, which shrinks the loss to OCV on every path.
ROUTER_CTS_ARGS := -max_skew 30 -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# $(1) level, $(2) design name, $(3) flow target, $(4) threads
define orfs_route
$(call orfs,$(1),$(2)) DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) NUM_CORES=$(4) CTS_ARGS="$(ROUTER_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/post_detail_route.tcl) $(3)
endef
