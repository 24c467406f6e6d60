set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(VICTIM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $results/victim.def

# via resistances of the stack, in ohm
set tech [ord::get_db_tech]
foreach {via ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
}

# one extraction serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $results/parasitics
write_spef $results/parasitics/SS.spef
write_spef $results/parasitics/FF.spef
