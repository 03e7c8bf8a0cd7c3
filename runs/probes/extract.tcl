# extract.tcl : parasitics of a database as the flow extracts them (probe)
#   INPUT=<database> SPEF_OUT=<file> BUILD=<scratch> openroad -exit -no_init runs/probes/extract.tcl
source flow/common.tcl
load_stage $::env(INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
