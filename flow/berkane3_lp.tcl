source [file dirname [info script]]/berkane3.tcl

# POWER RECOVERY
set power_recovery_percent 100
