# =============================================================================
# final_outputs.tcl  Final database, DEF, netlist and GDS of the top
# =============================================================================

# Writes 6_final.odb, .def, .v and .gds into the results folder from the
# database in memory. The partition's GDS joins the cells' GDS; the queue
# SRAM has no layout, and its cell stays empty.
proc write_final_outputs {results} {
    write_db  $results/6_final.odb
    write_def $results/6_final.def

    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $results/6_final.v

    set platform $::env(PLATFORM_DIR)
    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    set gds_files [lmap flavour {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds }]
    lappend gds_files [file join [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]] 6_final.gds]

    # The technology file names the LEFs by absolute path, so the GDS keeps
    # its vias wherever the DEF lies.
    set template [open $platform/KLayout/asap7.lyt]
    set technology [read $template]
    close $template
    regsub {<lef-files>.*</lef-files>} $technology \
        [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] technology
    file mkdir $::env(OBJECTS_DIR)
    set lyt [open $::env(OBJECTS_DIR)/ec_farm.lyt w]
    puts -nonewline $lyt $technology
    close $lyt

    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    exec klayout -zz \
        -rd design_name=ec_farm \
        -rd in_def=$results/6_final.def \
        -rd in_files=[join [lmap file $gds_files { file normalize $file }]] \
        -rd seal_file= \
        -rd out_file=$results/6_final.gds \
        -rd tech_file=$::env(OBJECTS_DIR)/ec_farm.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
