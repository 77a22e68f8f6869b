# ===========================================================================
# layout_image.tcl : routed layout picture of a database
# ===========================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common reports.tcl]

read_db $::env(ODB_FILE)
save_layout_image $::env(PNG_FILE)
