# ----------------------------------------------------------------------------
# chain_setting.tcl  case with the ring chain among core chains
# ----------------------------------------------------------------------------
# The ring chain is folded into the core chains.
# stage: placed
# expect: chain_setting
# settings: SCAN_CHAINS=core_clk:0-19
