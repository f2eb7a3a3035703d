# Parasitics of a routed stage

# Read the layout
foreach name {LAYOUT_DEF LEF_FILES EXTRACT_RULES RC_CAP_SLOW RC_CAP_FAST SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
}
set tech_lef [lindex $::env(LEF_FILES) 0]
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Give each cut layer the technology LEF's resistance
proc cut_resistances {file} {
    set channel [open $file]
    set found {}
    set layer ""
    set cut 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0; continue }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
        if {$layer eq ""} continue
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set found $layer $ohms }
    }
    close $channel
    return $found
}
set cuts [cut_resistances $tech_lef]
if {[dict size $cuts] < 7} { error "extract: only [dict size $cuts] cut layers with a resistance in $tech_lef" }
dict for {layer ohms} $cuts {
    set object [[ord::get_db_tech] findLayer $layer]
    if {$object eq "NULL"} { error "extract: no layer $layer in the database" }
    $object setResistance $ohms
}
puts "extract: cut resistances [join [lmap {layer ohms} $cuts {string cat $layer=$ohms}] {, }]"

# Extract at nominal RC
# The router's own extraction read a routed top 0.315 ns better than sign-off, so the flow times on this one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(SPEF_OUT).raw.spef

# Write the nominal file and each corner's copy with the capacitance unit scaled
# Sign-off times the slow and fast corners at the kit's maximum and minimum RC, about 11% from nominal.
# The header's date is replaced by the stage's name, so that the same layout gives the same files and the
# stages that read them are not redone for a new date alone.
proc scale_copy {from to scale} {
    set in [open $from]
    set out [open $to.tmp w]
    set scaled 0
    set dated 0
    while {[gets $in line] >= 0} {
        if {!$dated && [regexp {^\*DATE\s} $line]} {
            set line "*DATE \"[file tail [file rootname $::env(LAYOUT_DEF)]]\""
            set dated 1
        }
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
            set line "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled || !$dated} { file delete $to.tmp; error "extract: $from has no *C_UNIT or *DATE line" }
    file rename -force $to.tmp $to
}
scale_copy $::env(SPEF_OUT).raw.spef $::env(SPEF_OUT).spef 1
scale_copy $::env(SPEF_OUT).raw.spef $::env(SPEF_OUT).slow.spef $::env(RC_CAP_SLOW)
scale_copy $::env(SPEF_OUT).raw.spef $::env(SPEF_OUT).fast.spef $::env(RC_CAP_FAST)
file delete $::env(SPEF_OUT).raw.spef
puts "extract: wrote [file tail $::env(SPEF_OUT)].spef, and the slow and fast copies with capacitance x$::env(RC_CAP_SLOW) and x$::env(RC_CAP_FAST)"
