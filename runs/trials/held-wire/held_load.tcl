# Held-wire ECO, fourth step: the spliced DEF read into a database of its own.
# Environment: as asap7.tcl, plus OUT_DIR, OUTPUT (.odb) and MACRO_LEFS (optional).
source [file dirname [info script]]/asap7.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(OUT_DIR)/spliced.def
# The core area, which the DEF does not carry: read from it, the top's core
# covered only the die's west half (172.4 um of 343.7 in x; scratch run of
# top-h5's seventh round). It is taken from the edit session's database.
set source [odb::dbDatabase_create]
odb::read_db $source $::env(OUT_DIR)/patched.odb
set core [[[$source getChip] getBlock] getCoreArea]
set block [ord::get_db_block]
$block setCoreArea $core
set new [$block getCoreArea]
if {[$new xMin] != [$core xMin] || [$new yMin] != [$core yMin] || [$new xMax] != [$core xMax] || [$new yMax] != [$core yMax]} {
  error "the core area could not be set from the edit session's database"
}
puts "core area set from the edit session's database: [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
write_db $::env(OUTPUT)
