# ============================================================================
# def_rewrite.tcl   A DEF read and written again by OpenROAD
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/def_rewrite.tcl
# with DEF, OUTPUT and LEFS (technology LEF first) in the environment

foreach name {DEF OUTPUT LEFS} {
  if {![info exists ::env($name)]} {
    error "def_rewrite: $name is not set"
  }
}

foreach lef [regexp -all -inline {\S+} $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
write_def $::env(OUTPUT)
