set build $::env(BUILD)
file mkdir $build/reports

source flow/common/platform.tcl
source flow/common/report.tcl
