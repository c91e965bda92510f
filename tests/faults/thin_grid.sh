# deliberate test bug: the current density check reads a thinned supply grid
# ============================================================================
# thin_grid.sh : thinned grid's shapes and currents where the check reads them
# ============================================================================

set -e
: "${PDK_ROOT:=/opt/pdk}"
: "${FLOW_HOME:=/opt/orfs/flow}"
export PDK_ROOT FLOW_HOME
run="openroad -exit -no_splash -no_init -threads 4"
# The ECO's layout is thinned in its own build folder, given as the argument
build=${1:-build}
# A file of the ECO's checks is made through eco-file, which names its path
make_file() {
  case $build in
    build) make --no-print-directory "$1" ;;
    *)     make --no-print-directory eco-file ECO_FILE="$1" ;;
  esac
}
em=$build/checks/em
work=$build/em_fault
mkdir -p $work

# The bound's power does not hang on the grid. It is made first, so that the
# currents written below are newer and make keeps them.
for file in $em/bound_power.tsv $em/trunks.tsv $em/signoff/ir/VDD.current.csv $em/signoff/ir/VSS.current.csv; do
  make_file $file
done

ROUTED_DEF=$build/flow/9_final.def THIN_DEF=$work/thin.def \
  $run tests/faults/thin_grid.tcl > $work/thin.log 2>&1
grep "^THIN" $work/thin.log

ROUTED_DEF=$work/thin.def EM_DIR=$em/grid \
  $run scripts/grid_shapes.tcl > $work/grid_shapes.log 2>&1
grep "^GEOMETRY PASS" $work/grid_shapes.log

ROUTED_DEF=$work/thin.def POWER_TABLE=$em/signoff/power/instances.tsv \
  CURRENT_DIR=$em/signoff/ir $run scripts/grid_currents.tcl > $work/workload.log 2>&1
grep "^GRID PASS" $work/workload.log

ROUTED_DEF=$work/thin.def POWER_TABLE=$em/bound_power.tsv \
  CURRENT_DIR=$em/grid/bound $run scripts/grid_currents.tcl > $work/bound.log 2>&1
grep "^GRID PASS" $work/bound.log
