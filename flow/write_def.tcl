read_db $::env(STAGE_DB)
if {[info exists ::env(STAGE_EDIT)]} {
  source $::env(STAGE_EDIT)
}
write_def $::env(STAGE_DEF)
