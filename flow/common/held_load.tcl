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
write_db $::env(OUTPUT)
