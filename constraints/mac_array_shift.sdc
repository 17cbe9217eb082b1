set mode shift
source [file join [file dirname [info script]] mac_array.sdc]
