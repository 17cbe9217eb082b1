set mode shift
source [file join [file dirname [info script]] lane_partition.sdc]
