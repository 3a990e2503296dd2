# ============================================================================
# tables.mk  Integration datasheet tables from a build folder
# ============================================================================

# Output folder and tools
TABLES_DIR       := $(BUILD)/tables
TABLES_CORE      := 14
TABLES_PYTHON    := PYTHONDONTWRITEBYTECODE=1 taskset -c $(TABLES_CORE) python3
TABLES_OPENROAD  := PYTHONDONTWRITEBYTECODE=1 taskset -c $(TABLES_CORE) openroad -python -exit -no_splash -threads 1
TABLES_TOP_STAGE := $(or $(TOP_FINAL_STAGE),7_fix)
# The runs only name the captions, so they must be those of the databases
# in BUILD.
PORT_RUN         ?=
TOP_RUN          ?=

# Optional table columns
DIODES_BEFORE           ?=
DIODES_BEFORE_RUN       ?=
CHECK_PLATFORM_VERDICTS ?=

TABLES_PORT = --run "run $(PORT_RUN)"
TABLES_TOP  = --run "run $(TOP_RUN)" --stage $(TABLES_TOP_STAGE)
TABLES_BOTH = --run "runs $(PORT_RUN) and $(TOP_RUN)"

# Build name in captions
BUILD_NAME  ?=
TABLES_NAME  = --run "$(or $(BUILD_NAME),runs $(PORT_RUN) and $(TOP_RUN))"

# $(call datasheet_table,NAME,COMMAND)
# A failed table leaves no file, so an old copy cannot pass for a new one,
# and its name goes to the failed list.
define datasheet_table
	@rm -f $(TABLES_DIR)/$(1).rst; \
	if $(2) $(BUILD) --out $(TABLES_DIR)/$(1).rst > $(TABLES_DIR)/$(1).log 2>&1 && [ -s $(TABLES_DIR)/$(1).rst ]; then \
	  echo "table $(1): $(TABLES_DIR)/$(1).rst"; \
	else \
	  rm -f $(TABLES_DIR)/$(1).rst; echo $(1) >> $(TABLES_DIR)/failed; \
	  echo "table $(1): FAIL, $$(grep -m1 FAIL $(TABLES_DIR)/$(1).log || tail -n 1 $(TABLES_DIR)/$(1).log)"; \
	fi
endef

.PHONY: datasheet-tables

datasheet-tables:
	@if [ -z "$(PORT_RUN)" ] || [ -z "$(TOP_RUN)" ]; then \
	  echo "datasheet-tables: FAIL, give PORT_RUN and TOP_RUN, the runs of the databases in $(BUILD)"; exit 1; \
	fi
	@mkdir -p $(TABLES_DIR); rm -f $(TABLES_DIR)/failed

	$(call datasheet_table,placement,$(TABLES_OPENROAD) doc/tables/top_database.py --table placement $(TABLES_TOP))
	$(call datasheet_table,crossing_buses,$(TABLES_PYTHON) doc/tables/crossing_buses.py $(TABLES_PORT))
	$(call datasheet_table,pin_cells,$(TABLES_OPENROAD) doc/tables/port_database.py --table pin_cells $(TABLES_PORT))
	$(call datasheet_table,pin_lengths,$(TABLES_OPENROAD) doc/tables/port_database.py --table pin_lengths $(TABLES_PORT))
	$(call datasheet_table,xb_wires,$(TABLES_OPENROAD) doc/tables/top_database.py --table xb_wires $(TABLES_TOP))
	$(call datasheet_table,link_connections,$(TABLES_OPENROAD) doc/tables/top_database.py --table link_connections $(TABLES_TOP))
	$(call datasheet_table,feedthroughs,$(TABLES_OPENROAD) doc/tables/top_database.py --table feedthroughs $(TABLES_TOP))
	$(call datasheet_table,partition_diodes,$(TABLES_PYTHON) doc/tables/top_logs.py --table partition_diodes --run "run $(TOP_RUN)")
	$(call datasheet_table,top_diodes,$(TABLES_OPENROAD) doc/tables/top_database.py --table top_diodes $(TABLES_TOP) \
	  $(if $(DIODES_BEFORE),--before $(DIODES_BEFORE) --before-run "$(DIODES_BEFORE_RUN)"))
	$(call datasheet_table,port_slack,$(TABLES_PYTHON) doc/tables/signoff_tables.py --table port_slack $(TABLES_PORT))
	$(call datasheet_table,partition_clock,$(TABLES_PYTHON) doc/tables/signoff_tables.py --table partition_clock $(TABLES_PORT))
	$(call datasheet_table,clock_trim,$(TABLES_PYTHON) doc/tables/top_logs.py --table clock_trim --run "run $(TOP_RUN)")
	$(call datasheet_table,clock_arrival,$(TABLES_PYTHON) doc/tables/top_logs.py --table clock_arrival $(TABLES_NAME))
	$(call datasheet_table,scan_chains,$(TABLES_OPENROAD) doc/tables/scan_tables.py --table scan_chains $(TABLES_BOTH))
	$(call datasheet_table,chain_ends,$(TABLES_OPENROAD) doc/tables/scan_tables.py --table chain_ends $(TABLES_BOTH) \
	  --stage $(TABLES_TOP_STAGE))
	$(call datasheet_table,top_grid,$(TABLES_OPENROAD) doc/tables/top_database.py --table top_grid $(TABLES_TOP))
	$(call datasheet_table,static_drop,$(TABLES_PYTHON) doc/tables/signoff_tables.py --table static_drop $(TABLES_NAME) \
	  --port-run $(PORT_RUN) --top-run $(TOP_RUN))
	$(call datasheet_table,signoff,$(TABLES_PYTHON) doc/tables/signoff_tables.py --table signoff $(TABLES_NAME) \
	  --port-run $(PORT_RUN) --top-run $(TOP_RUN))
	$(call datasheet_table,antenna_areas,$(TABLES_PYTHON) doc/tables/handoff_tables.py --table antenna_areas $(TABLES_BOTH))
	$(call datasheet_table,check_slack,$(TABLES_PYTHON) doc/tables/handoff_tables.py --table check_slack $(TABLES_BOTH) \
	  $(if $(CHECK_PLATFORM_VERDICTS),--platform-verdicts $(CHECK_PLATFORM_VERDICTS)))
	$(call datasheet_table,reference_pins,$(TABLES_PYTHON) doc/tables/handoff_tables.py --table reference_pins $(TABLES_BOTH))

	@if [ -f $(TABLES_DIR)/failed ]; then \
	  echo "datasheet-tables: FAIL, $$(wc -l < $(TABLES_DIR)/failed) tables not written: $$(tr '\n' ' ' < $(TABLES_DIR)/failed)"; exit 1; \
	fi
	@echo "datasheet-tables: PASS, $$(ls $(TABLES_DIR)/*.rst | wc -l) tables in $(TABLES_DIR)"
