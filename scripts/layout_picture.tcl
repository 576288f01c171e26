# ============================================================================
# layout_picture.tcl   Small PNG picture of a placed DEF
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# with DEF, PICTURE and LEFS (technology LEF first) in the environment

foreach name {DEF PICTURE LEFS} {
  if {![info exists ::env($name)]} {
    error "layout_picture: $name is not set"
  }
}

set lefs [regexp -all -inline {\S+} $::env(LEFS)]
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
read_def $::env(DEF)

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Cells listed in MARKED, one name a line, are highlighted
if {[info exists ::env(MARKED)] && $::env(MARKED) ne ""} {
  set stream [open $::env(MARKED)]
  set marked 0
  while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    select -type Inst -name $name -highlight 0
    incr marked
  }
  close $stream
  if {$marked == 0} {
    error "layout_picture: no cell listed in $::env(MARKED)"
  }
}

# Cells, macros and regions without the grid, which hides them at this scale
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE)
