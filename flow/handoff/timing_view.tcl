# Timing view of a block whose constraints meet hardened blocks: the timer's
# notes on their views pass, as in the top's own stages

source flow/common/setup.tcl
source [flow_setting FLOW_TOOL_HOOKS]
set ::env(FLOW_LIBRARY_NOTES) [timer_notes]

source flow/common/timing_view.tcl
