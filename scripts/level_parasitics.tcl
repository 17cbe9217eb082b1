# Wire estimates of one placed level, for flat timing before extraction.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

source flow/common/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    error "no estimate written to $::env(CHECK_SPEF)"
}
