# bta16_160: functional mode
set core_period 6.25
set apb_period 25.0
source [file join [file dirname [info script]] func.sdc]
