# Block parasitics, one file a corner

read_db $::env(EMT_VIEW_ODB)
puts "views: extracting $::env(DESIGN_NAME) with $::env(RCX_RULES)"

# Extract with the platform's rules
# The rules hold a single process corner, model 0, so every corner's file
# carries the same parasitics. The extractor leaves a capacitance table in
# the working folder, which is removed.
set first [lindex $::env(EMT_VIEW_OUT) 0]
cd [file dirname $first]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete -force $::env(DESIGN_NAME).totCap

write_spef $first
foreach path [lrange $::env(EMT_VIEW_OUT) 1 end] {
  file copy -force $first $path
}
puts "views: wrote $::env(EMT_VIEW_OUT)"
