# Parasitic extraction

source [file join [file dirname [info script]] settings.tcl]

# Read the final layout into a fresh database
# The stage databases keep the platform's wire estimates, which change every layer's resistance, so the
# kit's values are read again from the technology LEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $results/final.def

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $results/final.spef

# Write the slow and fast corners' parasitics with the capacitance scaled
# The corners take worst and best interconnect: 12% more capacitance at the slow corner and 12% less at the
# fast one, over the nominal rules. Only the unit line changes.
set spef_file [open $results/final.spef]
set spef_text [read $spef_file]
close $spef_file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
    if {$scaled eq $spef_text} { error "no capacitance unit line in $results/final.spef" }
    set corner_file [open $results/final_$corner.spef w]
    puts -nonewline $corner_file $scaled
    close $corner_file
    puts "parasitics of the $corner corner: capacitance times $scale"
}
