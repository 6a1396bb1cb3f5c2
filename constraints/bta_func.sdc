# bta: functional mode
set core_period 8.333
set apb_period 25.0
source [file join [file dirname [info script]] func.sdc]
