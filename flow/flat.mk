# ============================================================================
# flat.mk  Flat timing across both levels and the views against it
# ============================================================================

# Sign-off's own netlists and corner extractions of both levels. Each
# session times one mode at one corner, on one core of its own.
FLAT_DIR       := $(BUILD)/flat
FLAT_TOP_RUN   := $(BUILD)/signoff/coua_sdi
FLAT_PORT_RUN  := $(BUILD)/signoff/sdi_port
FLAT_SLEW_VIEW := $(BUILD)/sdi_port/abstract/sdi_port_slow.lib
FLAT_CORES     := 14

# Empty reads the kit's standard-cell Liberty files, as the flow and the
# partition's views do. Sign-off reads the flow platform's older copy
# (FLAT_CELL_DIR=/opt/orfs/flow/platforms/ihp-sg13g2/lib).
FLAT_CELL_DIR  :=
FLAT_STA       := taskset -c $(FLAT_CORES) sta -exit -no_splash

.PHONY: coua_sdi-flat coua_sdi-views-vs-flat coua_sdi-flat-flow coua_sdi-flat-placed coua_sdi-flat-clocked

# $(call flat_sessions,MODES,CORNERS,SCRIPT,SETTINGS)
flat_sessions = status=0; \
	for mode in $(1); do for corner in $(2); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CELL_DIR=$(FLAT_CELL_DIR) $(4) $(FLAT_STA) $(3) || status=1; \
	done; done; exit $$status

# $(call pin_sessions,SETTINGS): the partition alone at both corners, for
# the figures at its pins that each context is judged against
pin_sessions = for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_CELL_DIR=$(FLAT_CELL_DIR) $(1) $(FLAT_STA) scripts/partition_pin_figures.tcl || pins=1; \
	done

# Both modes at both corners on sign-off's extraction, the partition's input
# slew held to the limit that its slow view carries
coua_sdi-flat:
	@pins=0; $(call pin_sessions,FLAT_OUT=$(FLAT_DIR) FLAT_PORT_RUN=$(FLAT_PORT_RUN)); \
	( $(call flat_sessions,func shift,slow fast,scripts/flat_timing.tcl,\
	  FLAT_OUT=$(FLAT_DIR) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PORT_RUN=$(FLAT_PORT_RUN) \
	  FLAT_SLEW_VIEW=$(FLAT_SLEW_VIEW) FLAT_SLEW_REQUIRED=1) ) && [ $$pins = 0 ]

# The top through the partition's views, as sign-off times it, against flat
# timing, both on sign-off's standard-cell library so that the views give
# sign-off's slack. The flat sessions here only feed the comparison.
FLAT_VIEWS_CELLS := /opt/orfs/flow/platforms/ihp-sg13g2/lib
coua_sdi-views-vs-flat:
	@mkdir -p $(FLAT_DIR)/views; status=0; \
	for corner in slow fast; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_CELL_DIR=$(FLAT_VIEWS_CELLS) FLAT_OUT=$(FLAT_DIR)/views \
	    FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PORT_RUN=$(FLAT_PORT_RUN) FLAT_SLEW_VIEW=$(FLAT_SLEW_VIEW) \
	    FLAT_CONTEXT_AT_PIN=1 $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/views/flat_func_$$corner.log 2>&1; \
	  tail -n 1 $(FLAT_DIR)/views/flat_func_$$corner.log; \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_CELL_DIR=$(FLAT_VIEWS_CELLS) FLAT_OUT=$(FLAT_DIR)/views \
	    FLAT_TOP_RUN=$(FLAT_TOP_RUN) PORT_VIEWS=$(BUILD)/sdi_port/abstract \
	    $(FLAT_STA) scripts/views_vs_flat.tcl || status=1; \
	done; exit $$status

# The flow's own final databases and extractions of both levels
coua_sdi-flat-flow: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
	@pins=0; $(call pin_sessions,FLAT_OUT=$(FLAT_DIR)/flow PORT_NETLIST=$(PORT_DIR)/6_final.v \
	  PORT_SPEF=$(PORT_DIR)/6_final_$$corner.spef); \
	( $(call flat_sessions,func shift,slow fast,scripts/flat_timing.tcl,\
	  FLAT_OUT=$(FLAT_DIR)/flow TOP_NETLIST=$(TOP_DIR)/$(TOP_FINAL_STAGE).v PORT_NETLIST=$(PORT_DIR)/6_final.v \
	  TOP_SPEF=$(TOP_DIR)/$(TOP_FINAL_STAGE)_$$corner.spef PORT_SPEF=$(PORT_DIR)/6_final_$$corner.spef) ) && [ $$pins = 0 ]

# The placed netlists without parasitics, for an early figure. Contexts are
# read at the pins, since the partition's own figures need its extraction.
coua_sdi-flat-placed: $(TOP_DIR)/3_place.odb
	@$(call flat_sessions,func shift,slow fast,scripts/flat_timing.tcl,\
	  FLAT_OUT=$(FLAT_DIR)/placed TOP_NETLIST=$(TOP_DIR)/3_place.v PORT_NETLIST=$(PORT_DIR)/3_place.v FLAT_NO_SPEF=1 \
	  FLAT_CONTEXT_AT_PIN=1)

# The clocked netlists of both levels, trees propagated, still without
# parasitics
coua_sdi-flat-clocked: $(TOP_DIR)/4_clock.odb
	@$(call flat_sessions,func shift,slow fast,scripts/flat_timing.tcl,\
	  FLAT_OUT=$(FLAT_DIR)/clocked TOP_NETLIST=$(TOP_DIR)/4_clock.v PORT_NETLIST=$(PORT_DIR)/4_clock.v \
	  FLAT_NO_SPEF=1 FLAT_PROPAGATED=1 FLAT_CONTEXT_AT_PIN=1)
