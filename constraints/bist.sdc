# Memory BIST mode: every clock as in functional mode, with the BIST port of each SRAM selected

set bist_enable_value 1
source [file join [file dirname [info script]] functional.sdc]
