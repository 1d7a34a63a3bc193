source [file dirname [info script]]/port_arcs.tcl
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_DIR)/logs/model_$::env(HANDOFF_CORNER).sdc
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_GRADE)
source constraints/aer_top_grade.tcl
port_arcs $::env(HANDOFF_DIR)/logs/block_arcs_$::env(HANDOFF_CORNER).tsv
