set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

file mkdir $::env(PICTURE_DIR)
set stem [file normalize $::env(PICTURE_DIR)]/$::env(PICTURE_STAGE)

# cells, memories and pins, without the grid
set cells_only {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend cells_only -display_option [list Layers/$layer false]
}
lappend cells_only -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 1200 {*}$cells_only $stem.png

# estimated congestion
save_image -width 1200 {*}$cells_only -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  ${stem}_congestion.png

# signal wiring, without the grid
set wiring {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend wiring -display_option [list Layers/$layer true]
}
lappend wiring -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend wiring -display_option {{Heat Maps/Estimated Congestion (RUDY)} false}
save_image -width 1200 {*}$wiring ${stem}_wires.png

# clock nets alone, where the level has the engine branch
if {[[ord::get_db_block] findNet clknet_engines] ne "NULL"} {
  set clocks {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend clocks -display_option [list Layers/$layer true]
  }
  foreach kind {Signal Power Ground Reset {Tie off} Scan Analog} {
    lappend clocks -display_option [list Nets/$kind false]
  }
  lappend clocks -display_option {{Heat Maps/Estimated Congestion (RUDY)} false}
  save_image -width 1200 {*}$clocks ${stem}_clock.png
}
