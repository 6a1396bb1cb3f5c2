# bta16_160: scan shift, with the bounds of the functional core period
set functional_period 6.25
set core_period 40.0
source [file join [file dirname [info script]] shift.sdc]
