# ============================================================================
# corner_liberty.tcl : cell and SRAM Liberty of one corner, for the reports
# ============================================================================
# The cell libraries of flow/common.tcl at corner tag SS, TT or FF. The SRAM
# has a typical view only, which serves every corner. flow/views_model.tcl
# reads the same files for the timing models.
proc read_corner_liberty {platform tag} {
  set nldm $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach flavour {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty $nldm/fakeregfile_64x64.lib
}
