set build $::env(BUILD)
file mkdir $build/reports
source $::env(PNR_HOOKS)

source flow/common/platform.tcl
source flow/common/report.tcl
