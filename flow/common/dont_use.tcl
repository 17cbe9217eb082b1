set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# A level built on the late kit update never uses its banned cells.
if {[info exists ::env(BANNED_CELLS)] && $::env(BANNED_CELLS) ne ""} {
    set list [open $::env(BANNED_CELLS)]
    set_dont_use [split [string trim [read $list]] \n]
    close $list
}
