# The top is extracted by OpenROAD's extractor from a DEF of the layout, as the sign-off run extracts it. The layout
# tool's own extraction of run top-43 read 9 % more capacitance and 23 % less coupling (medians), and the ECO's
# crosstalk readings on it missed the hold ends that the check found.
proc extract_spef {file} {
    set def [file rootname $file]_extract.def
    set log [file rootname $file]_extract.log
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$file openroad -no_init -no_splash -threads $::env(NUM_CORES) \
        -exit flow/sirente_dtu/extract_session.tcl > $log 2>@1
    file delete $def
    read_spef $file
}
