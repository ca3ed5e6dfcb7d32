# =============================================================================
# checks.mk
# Equivalence, four-state reset and scan shift runs
# =============================================================================

.PHONY: checks equiv xcheck xcheck-netlist scan-sim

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
