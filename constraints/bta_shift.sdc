# bta: scan shift, with the bounds of the functional core period
set functional_period 8.333
set core_period 40.0
source [file join [file dirname [info script]] shift.sdc]
