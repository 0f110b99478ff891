# Case settings

set macro_lefs $sram_lef
foreach view_corner {SS TT FF} {
  set macro_libs($view_corner) $sram_lib
}
