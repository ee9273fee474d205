# Functional mode: normal operation with the memory BIST idle

set bist_enable_value 0
source [file join [file dirname [info script]] functional.sdc]
