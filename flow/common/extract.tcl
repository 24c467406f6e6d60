# wires extracted with the kit's rules, then timed from the written SPEF
proc extract_spef {file} {
    set options {}
    if {[info exists ::env(EXTRACT_ARGS)]} {
        set options $::env(EXTRACT_ARGS)
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$options
    write_spef $file
    read_spef $file
}
