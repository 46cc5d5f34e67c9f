# Fill and stream out
source $::env(SCRIPTS_DIR)/load.tcl

read_stage 5_3_eco.odb

# Fill the empty sites. Decap cells stay out, because their M1 shapes can break
# spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect the supplies of every cell, fill included
global_connect

# Write the database and DEF before any extraction, which would drop the router's patches
write_stage 6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)] $results/6_final.v
puts "wrote 6_final.def and 6_final.v"

# Give KLayout the LEFs as paths from the DEF's folder, since its reader resolves them
# from there. With paths from anywhere else the GDS would lose its vias, with only a warning.
set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS)]
set tech $::env(OBJECTS_DIR)/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(KLAYOUT_TECH) \
  --output $tech --lef-files {*}$lefs --reference-dir $results

# Merge the cells' GDS into the routed DEF. The SRAM views ship no GDS, so their
# cells stay empty as GDS_ALLOW_EMPTY permits, as in the kit's own flow.
puts "streaming 6_final.gds, allowing empty cells $::env(GDS_ALLOW_EMPTY)"
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$results/6_final.gds -rd tech_file=$tech \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py > $reports/6_final_gds.log 2>@1
puts "wrote 6_final.gds ([file size $results/6_final.gds] bytes), log in $reports/6_final_gds.log"

# Extract the final wires for the project's own clock checks and the hand-off. The
# kit's rules hold one RC corner, so the same SPEF serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
puts "wrote 6_final.spef"
