source [file dirname [info script]]/berkane3.tcl
