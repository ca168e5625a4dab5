# ==============================================================================
# layout.mk
# Layout tool options and commands after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# -no_tree_balance stops it from delaying one tree to spare hold cells at
# another: the divider is off the tree while it is built, so clk_ctl would
# seem a whole tree early, and the flow balances clk_ctl itself. SLVT buffers
# keep the insertion delay under its limit.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -no_tree_balance \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# The clock report reads the final DEF and SPEF in OpenROAD, the engine of
# sign-off, since OpenROAD cannot read laypnr's database.
TIMING_EXE ?= $(shell command -v openroad)
