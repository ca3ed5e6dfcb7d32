# =============================================================================
# handoff.mk
# Hand-off views of the frozen, ECO and revision databases
# =============================================================================

FROZEN_RESULTS ?= build/dibr
ECO_RESULTS    ?= build/dibr_eco
HANDOFF_DIR    ?= build/handoff

# Sign-off corners, each with its cell Liberty and extraction rules
HANDOFF_CORNERS          = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_COMPARE_CORNERS  = ss_100C_1v60 ff_n40C_1v95
HANDOFF_CELL_LIB_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_KIT_RULES        = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_SRAM_LIBS        = $(foreach macro,$(SRAM_MACROS),$(FROZEN_RESULTS)/kit/$(macro).lib)
HANDOFF_MODES            = func shift

# The models are written from each mode's SDC without its driving cell,
# which would otherwise be counted into every arc from the clock port.
HANDOFF_MODEL_SDC        = $(HANDOFF_DIR)/model_$(1).sdc

VIEWS_DIR                = views/generated

.PHONY: handoff handoff-frozen handoff-eco handoff-views

handoff: handoff-frozen handoff-eco revb-lef-compare

$(HANDOFF_DIR)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# -----------------------------------------------------------------------------
# Views of one database
# -----------------------------------------------------------------------------

# The databases named in HANDOFF_OPEN_SPEF take the SPEF of each corner from
# the open extractor (flow/extract.tcl), which sign-off's extraction equals,
# in place of the router's: revision B, whose final timing reads it too.
HANDOFF_OPEN_SPEF ?= revb

# $(1) name, $(2) database folder, $(3) folder of the extraction rules
define handoff_open_spef
for pair in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	  corner=$$$${pair%:*}; rc=$$$${pair#*:}; \
	  EXTRACT_DEF=$(2)/final/$(DESIGN_NAME).def EXTRACT_RULES=$(3)/rules.openrcx.sky130A.$$$$rc.calibre \
	    EXTRACT_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$$$$corner.spef \
	    $(OPENROAD) flow/extract.tcl > $(HANDOFF_DIR)/$(1)/extract_$$$$corner.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(HANDOFF_DIR)/$(1)/extract_$$$$corner.log; exit 1; }; \
	done
endef

# $(1) name, $(2) database folder, $(3) folder of the extraction rules,
# $(4) the file that stands for those rules
define handoff_rules
HANDOFF_$(1)_ENV   = HANDOFF_DB=$(2)/final/$(DESIGN_NAME).odb HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
                     HANDOFF_RULES=$(3) SRAM_LIB_FILES="$(HANDOFF_SRAM_LIBS)"
HANDOFF_$(1)_VIEWS = $$(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME),.v .pg.v .lef _pins.txt \
                       $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).spef))

handoff-$(1): $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).gds $$(HANDOFF_$(1)_VIEWS) \
              $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_pin_order.cfg \
              $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$$(mode).sdc) \
              $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$$(corner).lib) \
              $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_shift_$$(corner).lib) \
              $$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_DIR)/$(1)/compare_$$(corner).txt) \
              $$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_DIR)/$(1)/compare_shift_$$(corner).txt)

# The signed-off GDS, which already draws its pins in metal
$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).gds: $(2)/final/$(DESIGN_NAME).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_pin_order.cfg: $(PIN_ORDER_CFG)
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)_VIEWS) &: $(2)/final/$(DESIGN_NAME).odb flow/handoff.tcl $(4) $(if $(filter $(1),$(HANDOFF_OPEN_SPEF)),flow/extract.tcl)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(HANDOFF_$(1)_ENV) HANDOFF_STEP=views $(if $(filter $(1),$(HANDOFF_OPEN_SPEF)),HANDOFF_OPEN_SPEF=1) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)/views.log 2>&1
	$(if $(filter $(1),$(HANDOFF_OPEN_SPEF)),$(call handoff_open_spef,$(1),$(2),$(3)))

$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_ss_100C_1v60.spef \
                                          flow/handoff.tcl $(HANDOFF_SRAM_LIBS)
	$$(HANDOFF_$(1)_ENV) HANDOFF_STEP=sdc HANDOFF_MODE=$$* $(PNR_RUN) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/$(1)/sdc_$$*.log 2>&1

$(call handoff_mode,$(1),$(2),func,)
$(call handoff_mode,$(1),$(2),shift,shift_)
endef

# Timing models and their comparison in one mode
# $(1) name, $(2) database folder, $(3) mode, $(4) prefix of its file names
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$(4)%.lib: $(2)/final/$(DESIGN_NAME).odb $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_%.spef \
                                              $(call HANDOFF_MODEL_SDC,$(3)) flow/handoff_model.tcl $(HANDOFF_SRAM_LIBS)
	$$(HANDOFF_$(1)_ENV) HANDOFF_CORNER=$$* HANDOFF_MODE=$(3) HANDOFF_MODEL_SDC=$(call HANDOFF_MODEL_SDC,$(3)) \
	  HANDOFF_CELL_LIB=$(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib \
	  $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_DIR)/$(1)/model_$(4)$$*.log 2>&1

$(HANDOFF_DIR)/$(1)/compare_$(4)%.txt: $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$(4)%.lib $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_%.spef \
                                       $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).lef \
                                       flow/handoff_compare.tcl
	$$(HANDOFF_$(1)_ENV) HANDOFF_CORNER=$$* HANDOFF_MODE=$(3) HANDOFF_CELL_LIB=$(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib \
	  HANDOFF_COMPARE_SIDE=block $(PNR_RUN) flow/handoff_compare.tcl > $(HANDOFF_DIR)/$(1)/compare_block_$(4)$$*.log 2>&1
	$$(HANDOFF_$(1)_ENV) HANDOFF_CORNER=$$* HANDOFF_MODE=$(3) HANDOFF_COMPARE_SIDE=model \
	  $(PNR_RUN) flow/handoff_compare.tcl > $(HANDOFF_DIR)/$(1)/compare_model_$(4)$$*.log 2>&1
	cat $$@
endef

$(eval $(call handoff_rules,frozen,$(FROZEN_RESULTS),$(HANDOFF_KIT_RULES),$(HANDOFF_KIT_RULES)/rules.openrcx.sky130A.nom.calibre))
$(eval $(call handoff_rules,eco,$(ECO_RESULTS),$(KIT_UPDATE_DIR),$(KIT_UPDATE_DIR)/banned_cells.txt))
$(eval $(call handoff_rules,revb,$(REVB_RESULTS),$(KIT_UPDATE_DIR),$(KIT_UPDATE_DIR)/banned_cells.txt))

# Revision B's database has its rules only in the revision's own make, so
# its views are written there.
.PHONY: revb-handoff revb-lef-compare

revb-handoff: revb
	$(REVB_MAKE) handoff-revb

# The revision replaces release 1.4 in the chip top, so its abstract must
# keep the committed one's outline, pins and pin shapes.
revb-lef-compare: revb-handoff scripts/lef_compare.py
	python3 scripts/lef_compare.py $(VIEWS_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/revb/$(DESIGN_NAME).lef \
	  | tee $(HANDOFF_DIR)/revb/lef_compare.txt

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

# The chip top reads the ECO database's abstract and timing models from the
# repository, and the ECO sign-off compares them with a fresh build.
handoff-views: $(HANDOFF_DIR)/eco/$(DESIGN_NAME).lef \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eco/$(DESIGN_NAME)_$(corner).lib) \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eco/$(DESIGN_NAME)_shift_$(corner).lib)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/
