# ===========================================================================
# case.sh             build settings of single_load
# ===========================================================================

CASE_PERIOD=1000
CASE_PLATFORM_FILES="
  lef/asap7_tech_1x_201209.lef
  lef/asap7sc7p5t_28_R_1x_220121a.lef
  lef/asap7sc7p5t_28_L_1x_220121a.lef
  lef/asap7sc7p5t_28_SL_1x_220121a.lef
  rcx_patterns.rules
  setRC.tcl
  openRoad/make_tracks.tcl
"

# The build fails unless these scenes show the violations named after them.
CASE_EXPECT="
  SS func slew
"
