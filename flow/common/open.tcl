# Opens a level's database for an OpenROAD stage, with the kit's views and the level's constraints.
# Environment: LEVEL, BUILD_DIR, THREADS, INPUT (.odb), SDC, TOP_LAYER.

source [file dirname [info script]]/asap7.tcl
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Views
source $platform_dir/liberty_suppressions.tcl
foreach lib $liberty(SS) {
  read_liberty $lib
}
read_db $::env(INPUT)

# Constraints
# A name that matches nothing is only a warning in OpenSTA, so any warning
# while the file is read stops the stage.
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp {\[WARNING} $sdc_log]} {
  error "$::env(SDC) does not read cleanly"
}

# Parasitics and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use $dont_use_cells
