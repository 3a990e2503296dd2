# ============================================================================
# handoff.mk  Hand-off package of both levels and its own check
# ============================================================================

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_CHECK    := $(HANDOFF_DIR)/check
HANDOFF_DEMO_DIR := $(HANDOFF_DIR)/demo
HANDOFF_CORE     := 12
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CORE) openroad -exit -no_splash -threads 1
HANDOFF_PYTHON   := taskset -c $(HANDOFF_CORE) openroad -python -no_init -no_splash -exit
HANDOFF_STA      := taskset -c $(HANDOFF_CORE) sta -exit -no_splash
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift

# The top's LEF and Liberty views come from coua_sdi-views, which builds
# nothing when the final database is current. HANDOFF_VIEWS= gathers views
# that are already written, and leaves every stage rule alone.
HANDOFF_VIEWS    ?= coua_sdi-views

# Recorded runs (runs/index.rst), each with the start of its final
# database's SHA-256. A database that matches none is a run not yet named.
HANDOFF_RUNS     ?= sdi_port-22=8b15e2ff9e70 coua_sdi-25=c092b31e2c15

HANDOFF_PORT_DB  := $(PORT_DIR)/6_final.odb
HANDOFF_TOP_DB   := $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
HANDOFF_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: handoff handoff-package handoff-check handoff-demo

# The manifest is written even when the check fails, with the failing
# sessions in its table, and the target fails after it.
handoff: handoff-package
	@status=0; ( $(HANDOFF_CHECK_RUN) ) || status=1; \
	python3 scripts/handoff_manifest.py --package $(HANDOFF_DIR) --signoff $(BUILD)/signoff \
	  --check $(HANDOFF_CHECK)/verdicts.txt $(addprefix --run ,$(HANDOFF_RUNS)) \
	  --doc doc/integration.rst doc/pins_sdi_port.rst doc/pins_coua_sdi.rst $(HANDOFF_MANIFEST_ARGS) \
	  $(foreach file,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES),--entry $(subst @, ,$(file))) || status=1; \
	exit $$status

# ---- Package files -----------------------------------------------------------
# FILE TARGET DATABASE LEVEL, as the manifest lists them
HANDOFF_PORT_FILES := \
  sdi_port/sdi_port.gds@sdi_port-gds@$(HANDOFF_PORT_DB)@sdi_port \
  sdi_port/sdi_port.v@sdi_port-eco@$(HANDOFF_PORT_DB)@sdi_port \
  sdi_port/sdi_port.lef@sdi_port-abstract+handoff@$(HANDOFF_PORT_DB)@sdi_port \
  $(foreach corner,$(HANDOFF_CORNERS),sdi_port/sdi_port_$(corner).lib@sdi_port-abstract@$(HANDOFF_PORT_DB)@sdi_port) \
  $(foreach corner,$(HANDOFF_CORNERS),sdi_port/sdi_port_$(corner).spef@sdi_port-eco@$(HANDOFF_PORT_DB)@sdi_port) \
  $(foreach mode,$(HANDOFF_MODES),sdi_port/sdi_port.$(mode).sdc@handoff@$(HANDOFF_PORT_DB)@sdi_port)
HANDOFF_TOP_FILES := \
  coua_sdi/coua_sdi.gds@coua_sdi-gds@$(HANDOFF_TOP_DB)@coua_sdi \
  coua_sdi/coua_sdi.v@coua_sdi-eco@$(HANDOFF_TOP_DB)@coua_sdi \
  coua_sdi/coua_sdi.lef@coua_sdi-views+handoff@$(HANDOFF_TOP_DB)@coua_sdi \
  $(foreach corner,$(HANDOFF_CORNERS),coua_sdi/coua_sdi_$(corner).lib@coua_sdi-views@$(HANDOFF_TOP_DB)@coua_sdi) \
  $(foreach corner,$(HANDOFF_CORNERS),coua_sdi/coua_sdi_$(corner).spef@coua_sdi-eco@$(HANDOFF_TOP_DB)@coua_sdi) \
  $(foreach mode,$(HANDOFF_MODES),coua_sdi/coua_sdi.$(mode).sdc@handoff@$(HANDOFF_TOP_DB)@coua_sdi)

# Copies of the finished files, which must all exist. Nothing outside
# $(HANDOFF_DIR) is written.
handoff-package: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdi_port $(HANDOFF_DIR)/coua_sdi $(HANDOFF_CHECK)
	cp $(PORT_DIR)/6_final.gds $(HANDOFF_DIR)/sdi_port/sdi_port.gds
	cp $(PORT_DIR)/6_final.v $(HANDOFF_DIR)/sdi_port/sdi_port.v
	cp $(TOP_DIR)/$(TOP_FINAL_STAGE).gds $(HANDOFF_DIR)/coua_sdi/coua_sdi.gds
	cp $(TOP_DIR)/$(TOP_FINAL_STAGE).v $(HANDOFF_DIR)/coua_sdi/coua_sdi.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PORT_DIR)/abstract/sdi_port_$$corner.lib $(HANDOFF_DIR)/sdi_port/ && \
	  cp $(PORT_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/sdi_port/sdi_port_$$corner.spef && \
	  cp $(TOP_DIR)/views/coua_sdi_$$corner.lib $(HANDOFF_DIR)/coua_sdi/ && \
	  cp $(TOP_DIR)/$(TOP_FINAL_STAGE)_$$corner.spef $(HANDOFF_DIR)/coua_sdi/coua_sdi_$$corner.spef || exit 1; \
	done
	$(HANDOFF_PYTHON) scripts/handoff_antenna.py --odb $(HANDOFF_PORT_DB) --lef $(PORT_DIR)/abstract/sdi_port.lef \
	  --library $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(HANDOFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --tech $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --out $(HANDOFF_DIR)/sdi_port/sdi_port.lef > $(HANDOFF_CHECK)/antenna_sdi_port.log
	$(HANDOFF_PYTHON) scripts/handoff_antenna.py --odb $(HANDOFF_TOP_DB) --lef $(TOP_DIR)/views/coua_sdi.lef \
	  --library $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(HANDOFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    $(HANDOFF_DIR)/sdi_port/sdi_port.lef \
	  --tech $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --out $(HANDOFF_DIR)/coua_sdi/coua_sdi.lef > $(HANDOFF_CHECK)/antenna_coua_sdi.log
	grep -h "^HANDOFF ANTENNA" $(HANDOFF_CHECK)/antenna_*.log
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=sdi_port MODE=$$mode SOURCE=$(HANDOFF_PORT_DB) SPEF=$(PORT_DIR)/6_final_CORNER.spef \
	    OUT=$(HANDOFF_DIR)/sdi_port/sdi_port.$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_sdi_port_$$mode.log 2>&1 && \
	  LEVEL=coua_sdi MODE=$$mode SOURCE=$(HANDOFF_TOP_DB) SPEF=$(TOP_DIR)/$(TOP_FINAL_STAGE)_CORNER.spef \
	    PORT_LIB=$(PORT_DIR)/abstract/sdi_port_CORNER.lib OUT=$(HANDOFF_DIR)/coua_sdi/coua_sdi.$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_coua_sdi_$$mode.log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK)/sdc_*_$$mode.log; exit 1; }; \
	done
	grep -h "^HANDOFF SDC" $(HANDOFF_CHECK)/sdc_*.log

# ---- Own check -------------------------------------------------------------
# Each level, mode and corner in a fresh session that reads only the
# package and the kit's Liberty files. Every session runs, and the target
# fails when any of them fails.
HANDOFF_LEVELS := sdi_port coua_sdi flat

define HANDOFF_CHECK_RUN
mkdir -p $(HANDOFF_CHECK); status=0; rm -f $(HANDOFF_CHECK)/verdicts.txt; \
  for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
    HANDOFF_DIR=$(HANDOFF_DIR) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
      CHECK_REPORT=$(HANDOFF_CHECK)/$${level}_$${mode}_$$corner.rpt \
      $(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/$${level}_$${mode}_$$corner.log 2>&1 || status=1; \
    verdict=$$(grep "^HANDOFF CHECK" $(HANDOFF_CHECK)/$${level}_$${mode}_$$corner.log | tail -1); \
    echo "$${verdict:-HANDOFF CHECK FAIL $$level $$mode $$corner: no verdict, the session stopped}" | tee -a $(HANDOFF_CHECK)/verdicts.txt; \
    case "$$verdict" in "HANDOFF CHECK PASS"*) ;; *) status=1 ;; esac; \
  done; done; done; exit $$status
endef

handoff-check:
	@$(HANDOFF_CHECK_RUN)

# The check on broken copies of the package, each of which must fail
handoff-demo:
	HANDOFF_STA="$(HANDOFF_STA)" bash scripts/handoff_demo.sh $(HANDOFF_DIR) $(HANDOFF_DEMO_DIR)
