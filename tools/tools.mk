SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# SYNTHESIS
# $(call synthesize,DESIGN,FILELIST,SDC,OUTDIR,BLACK_BOXES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $1 $2 $3 $4 $5 2>&1 | tee $4/synth.log

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $1 2>&1 | tee $2

# SIMULATION
# $(call simulate,FILELIST,TOP,LOG)
simulate = $(SIM_TOOL) sim -f $1 --top $2 --threads $(NUM_CORES) 2>&1 | tee $3

# EQUIVALENCE
# $(call equivalence,DESIGN,FILELIST,STAGES,DATABASE,CLOCKS,OUTDIR)
# The checker refuses linked paths and inputs in its own folder, so the
# inputs are copied one level below the real build folder.
define equivalence
rm -rf $6 && mkdir -p $6/in
$(SYNTH_TOOL) ref --top $1 -f $2 --lib $(LIB_FILES) $(ADDITIONAL_LIBS:%=--lib %) \
    --remove-port scan_out -o $6/in/reference.v --findings $6/in/findings.txt 2>&1 | tee $6/reference.log
EQUIV_DATABASE=$4 EQUIV_NETLIST=$6/in/netlist.v \
    $(LAYOUT_TOOL) -exit -no_splash tools/equiv_netlist.tcl 2>&1 | tee $6/netlist.log
cp -r $3 $6/in/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: $1" \
    "verilog_design2_top: $1" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(LIB_FILES) $(ADDITIONAL_LIBS)))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$5))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(NUM_CORES)" \
    "budget_wall_s: 1200" \
    "report_json: report.json" > $6/job.yaml
cd "$$(realpath $6)" && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log
endef
comma := ,

# TESTBENCH RUN
# $(call bench_run,FILELIST,PLUSARGS,LOG)
# One run of the top-level testbench on RTL, with the kit's models of the
# cells and SRAMs that the RTL instantiates, without their timing.
bench_run = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads $(NUM_CORES) --top funen_corr_tb -f $1 $2 2>&1 | tee $3

# $(call bench_probe_run,FILELIST,PLUSARGS,LOG)
# The same run with the partition probe as a second top.
bench_probe_run = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads $(NUM_CORES) --top funen_corr_tb \
    --top partition_probe -f $1 tb/partition_probe.sv $2 2>&1 | tee $3

# FOUR-STATE SIMULATION
# $(call fourstate,TOP,MODELS,FILELIST,BENCH,LOG)
# Registers start unknown, and the kit's models run without their timing.
fourstate = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads 1 --top $1 $2 -f $3 $4 2>&1 | tee $5

# WORKLOAD ACTIVITY
# $(call workload_dump,FILELIST,SCOPE,VCD,LOG)
# The testbench runs its workload with the netlist and the kit's cell models
# without timing. The dump module writes the nets of SCOPE and the pins of the
# cells below it, which the power estimate reads by instance and pin.
workload_dump = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads $(NUM_CORES) --top funen_corr_tb --top power_dump \
    -DPOWER_SCOPE=$2 -f $1 scripts/power_dump.sv +test=workload +power_vcd=$3 2>&1 | tee $4

# SCAN SHIFT ACTIVITY
# $(call shift_dump,FILELIST,SCOPE,VCD,LOG)
# The scan bench shifts its patterns with the cells modelled as for the chain
# check, and the dump module writes the nets of SCOPE and the pins of the
# cells below it.
shift_dump = $(SIM_TOOL) sim --threads $(NUM_CORES) --top scan_bench --top power_dump \
    -DPOWER_SCOPE=$2 -f $1 scripts/power_dump.sv +power_vcd=$3 2>&1 | tee $4

# TIMED WORKLOAD ACTIVITY
# $(call timed_dump,FILELIST,SCOPE,VCD,LOG,SDF_FILES)
# The workload at PERIOD_NS with the kit's cell and SRAM models timed by their
# specify blocks, and each SCOPE=FILE of SDF_FILES annotated with its typical
# values. Timing checks are off, so a violation only shows as a wrong result.
# The top's wires out of a partition pin start at a port, and act only with
# -sdf_port_wires.
timed_dump = $(SIM_TOOL) sim --threads $(NUM_CORES) --top funen_corr_tb --top power_dump \
    -DPOWER_SCOPE=$2 -f $1 scripts/power_dump.sv +test=workload +period_ns=$(PERIOD_NS) +power_vcd=$3 \
    $(foreach file,$5,-sdf typ:$(file)) -sdf_mtm typ -sdf_port_wires -notimingchecks 2>&1 | tee $4

# $(call timed_probe,FILELIST,LOG,SDF_FILES)
# The same netlists annotated and run for one tick, which prints the
# annotation summaries in seconds. The simulator exits with 1 at its time-out,
# so only the summaries that it wrote are judged.
timed_probe = $(SIM_TOOL) sim --threads $(NUM_CORES) --top funen_corr_tb -f $1 +test=workload +period_ns=$(PERIOD_NS) \
    $(foreach file,$3,-sdf typ:$(file)) -sdf_mtm typ -sdf_port_wires -notimingchecks -timeout 1 > $2 2>&1 || true

# $(call sdf_applied,LOG,COUNT)
# The simulator prints one summary for each SDF file that it annotates. Each
# of the COUNT summaries must find every cell of its file in the netlist and
# apply every IOPATH.
sdf_applied = test "$$(grep -c '^\[sdf\]' $1)" = "$2" || { echo "FAIL $1 has $$(grep -c '^\[sdf\]' $1) SDF summaries, not $2"; exit 1; }; \
    if grep '^\[sdf\]' $1 | grep -v -E 'cells ([1-9][0-9]*)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\)'; then \
    echo "FAIL the delays of an SDF file were not all applied, see $1"; exit 1; fi

# $(call period_dump,FILELIST,SCOPE,VCD,LOG)
# The zero-delay workload dump at PERIOD_NS, the reference for the timed one.
period_dump = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads $(NUM_CORES) --top funen_corr_tb --top power_dump \
    -DPOWER_SCOPE=$2 -f $1 scripts/power_dump.sv +test=workload +period_ns=$(PERIOD_NS) +power_vcd=$3 2>&1 | tee $4
