# attnpool in scan shift, timing ECO revision at 800 MHz (ps, fF)
set core_clock_period 1250
source [file join [file dirname [file normalize [info script]]] attnpool_shift.sdc]
