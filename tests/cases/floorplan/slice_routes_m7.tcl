source [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]/flow/settings_lse_slice.tcl
set max_layer M7
