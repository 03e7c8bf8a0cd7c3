# ============================================================================
# views_model.tcl : timing model of one mode at one corner
# ============================================================================
# Each model is written in a session with its own corner alone. With several
# corners loaded, the fast model gets the slow corner's clock-to-output.
set design   $::env(DESIGN)
set build    $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set views    $build/views
source flow/release.tcl
set scratch  $build/views_work

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
# The cell libraries of flow/common.tcl at this corner. The SRAM has a
# typical view only, which serves every corner.
set nldm $platform/lib/NLDM
set tag  [string toupper $corner]
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $nldm/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------
# The SPEF is the one that flow/views.tcl extracts for every corner.
read_db $build/6_final.odb
read_spef $views/$design.spef
read_sdc $scratch/${mode}_model.sdc

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views/${design}_${mode}_$corner.lib
prepend_line $views/${design}_${mode}_$corner.lib "/* [view_banner "timing model of mode $mode at [string toupper $corner]"] */"
