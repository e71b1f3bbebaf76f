foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
read_def $::env(READ_DEF)
write_db $::env(READ_ODB)
