# =============================================================================
# checks.mk
# Equivalence, reset, scan shift and unit testbench runs
# =============================================================================

.PHONY: checks equiv xcheck xcheck-netlist scan-sim unit

checks: equiv xcheck xcheck-netlist scan-sim

SIM_RUN      = $(SIMULATOR) sim --threads $(CHECK_THREADS) -DFUNCTIONAL -DUNIT_DELAY=
CELL_MODELS  = -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# Runs a simulation into the log $(1). It passes on a zero exit together
# with the testbench's own pass line, so that a crash or an early end fails.
define simulate
	@mkdir -p $(dir $(1))
	if $(SIM_RUN) $(2) > $(1) 2>&1; then status=0; else status=$$?; fi; \
	grep -E '^(ERROR|FATAL|XCHECK|SCAN)' $(1) | head -40 || true; \
	[ $$status -eq 0 ] && grep -q '^$(3) PASS' $(1)
endef

# -----------------------------------------------------------------------------
# Netlists of layout stages
# -----------------------------------------------------------------------------

$(CHECKS_DIR)/netlist/%.v: $(RESULTS)/%/$(DESIGN_NAME).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with every input in in/.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_LIBRARIES) tools/equiv.yaml scripts/remove_port.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
ifeq ($(EQUIV_SCAN),1)
	python3 scripts/remove_port.py --top $(DESIGN_NAME) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
else
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
endif
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(EQUIV_LIBRARIES) $(EQUIV_DIR)/in/
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings \
	  && echo dont_care || echo free); \
	sed -e '/^#/d' \
	  -e "s|@TOP@|$(DESIGN_NAME)|" \
	  -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(patsubst %,'in/%',$(notdir $(EQUIV_LIBRARIES))))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(CHECK_CLOCKS)))|" \
	  -e "s|@CONSTANTS@|$(if $(filter 1,$(EQUIV_SCAN)),constants: {scan_en: 0})|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && \
	if $(EQUIV) --config job.yaml > eqcheck.out 2>&1; then status=0; else status=$$?; fi; \
	grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; \
	echo "equiv: $(EQUIV_NETLIST) exit $$status"; \
	exit $$status

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

xcheck: $(XCHECK_RTL) $(XCHECK_BENCH) $(SRAM_MODELS)
	$(call simulate,$(XCHECK_DIR)/rtl.log,--top dibr_xcheck_tb $(XCHECK_RTL) $(XCHECK_BENCH) \
	  $(SRAM_MODELS) $(CELL_MODELS),XCHECK)

xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_BENCH) $(SRAM_MODELS)
	$(call simulate,$(XCHECK_DIR)/netlist.log,-nospecify --top dibr_xcheck_tb $(XCHECK_NETLIST) \
	  $(XCHECK_BENCH) $(SRAM_MODELS) $(CELL_MODELS),XCHECK)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) scripts/scan_shift_tb.py tb/scan/scan_shift_tb.sv $(SRAM_MODELS)
	@mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_shift_tb.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --top $(DESIGN_NAME) $(addprefix --clock ,$(CHECK_CLOCKS)) $(addprefix --hold ,$(SCAN_HOLDS)) \
	  --output $(SCAN_SIM_DIR)/scan_shift_dut.svh
	$(call simulate,$(SCAN_SIM_DIR)/shift.log,-nospecify --top scan_shift_tb -I $(SCAN_SIM_DIR) \
	  tb/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS),SCAN)

# -----------------------------------------------------------------------------
# Unit testbenches
# -----------------------------------------------------------------------------

UNIT_DIR       = $(CHECKS_DIR)/unit
UNIT_SEED     ?= 1
UNIT_SLOPE_MIN ?= 3.8

SRAM_256_MODEL = $(CHECKS_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

UNIT_SPLAT_FILES = rtl/dibr_sram_256x32.sv $(SRAM_256_MODEL) rtl/dibr_splat_bank.sv \
  rtl/dibr_splat.sv tb/unit/dibr_splat_tb.sv

UNIT_FRONT_FILES = rtl/dibr_clock_gate.sv rtl/dibr_sram_512x32.sv rtl/dibr_sram_256x32.sv \
  rtl/dibr_input_align.sv rtl/dibr_input.sv rtl/dibr_fabric_stream.sv rtl/dibr_fabric.sv \
  rtl/dibr_project_bilinear.sv rtl/dibr_project_fifo.sv rtl/dibr_project_lane.sv \
  rtl/dibr_project_position.sv rtl/dibr_project.sv rtl/dibr_disparity_fifo.sv \
  rtl/dibr_disparity_lane.sv rtl/dibr_disparity_skid.sv rtl/dibr_disparity.sv \
  $(SRAM_MODELS) tb/unit/dibr_front_tb.sv

UNIT_HOLEFILL_FILES = rtl/dibr_clock_gate.sv rtl/dibr_holefill_divide.sv rtl/dibr_holefill_fifo.sv \
  rtl/dibr_holefill_params.sv rtl/dibr_holefill_readout.sv rtl/dibr_holefill_sum.sv \
  rtl/dibr_holefill_taps.sv rtl/dibr_holefill_window.sv rtl/dibr_holefill.sv rtl/dibr_output.sv \
  tb/unit/dibr_holefill_tb.sv

UNIT_RING_FILES = rtl/dibr_clock_gate.sv rtl/dibr_sync.sv rtl/dibr_reset_sync.sv \
  rtl/dibr_ring_register.sv rtl/dibr_ring_core.sv rtl/dibr_ring_staging.sv \
  rtl/dibr_ring_station.sv rtl/dibr_ring.sv tb/unit/dibr_ring_tb.sv

# Splat runs, the slope runs at the receding gradients 1/5, 0.19, 0.21 and
# 1/9, and 1/5 in steps of two columns as at a gain of 2.0
UNIT_SPLAT_directed   = +test=directed
UNIT_SPLAT_stalls     = +test=stalls
UNIT_SPLAT_fast       = +test=fast
UNIT_SPLAT_random     = +test=random
UNIT_SPLAT_slope_1_5  = +test=slope +slope_num=1 +slope_den=5 +slope_min=$(UNIT_SLOPE_MIN)
UNIT_SPLAT_slope_0.19 = +test=slope +slope_num=19 +slope_den=100 +slope_min=$(UNIT_SLOPE_MIN)
UNIT_SPLAT_slope_0.21 = +test=slope +slope_num=21 +slope_den=100 +slope_min=$(UNIT_SLOPE_MIN)
UNIT_SPLAT_slope_1_9  = +test=slope +slope_num=1 +slope_den=9 +slope_min=$(UNIT_SLOPE_MIN)
UNIT_SPLAT_stepped    = +test=slope +slope_num=1 +slope_den=5 +slope_step=2 +slope_min=$(UNIT_SLOPE_MIN)

UNIT_SPLAT_RUNS    = directed stalls fast random slope_1_5 slope_0.19 slope_0.21 slope_1_9 stepped
UNIT_HOLEFILL_RUNS = stalls rate frames reset

UNIT_TARGETS = $(addprefix unit-splat-,$(UNIT_SPLAT_RUNS)) unit-front \
  $(addprefix unit-holefill-,$(UNIT_HOLEFILL_RUNS)) unit-ring

.PHONY: $(UNIT_TARGETS)

unit: $(UNIT_TARGETS)

$(addprefix unit-splat-,$(UNIT_SPLAT_RUNS)): unit-splat-%: $(UNIT_SPLAT_FILES)
	$(call simulate,$(UNIT_DIR)/splat_$*.log,--top dibr_splat_tb --seed $(UNIT_SEED) \
	  $(UNIT_SPLAT_FILES) $(UNIT_SPLAT_$*),BENCH)

unit-front: $(UNIT_FRONT_FILES)
	$(call simulate,$(UNIT_DIR)/front.log,--top dibr_front_tb --seed $(UNIT_SEED) \
	  $(UNIT_FRONT_FILES) $(CELL_MODELS),FRONT)

$(addprefix unit-holefill-,$(UNIT_HOLEFILL_RUNS)): unit-holefill-%: $(UNIT_HOLEFILL_FILES)
	$(call simulate,$(UNIT_DIR)/holefill_$*.log,--top dibr_holefill_tb --seed $(UNIT_SEED) \
	  $(UNIT_HOLEFILL_FILES) $(CELL_MODELS) +test=$*,BENCH)

unit-ring: $(UNIT_RING_FILES)
	$(call simulate,$(UNIT_DIR)/ring.log,--top dibr_ring_tb --seed $(UNIT_SEED) \
	  $(UNIT_RING_FILES) $(CELL_MODELS),BENCH)
