# ============================================================================
# coua_sdi.mk  Stages of the subsystem top
# ============================================================================

TOP_DIR      := $(BUILD)/coua_sdi
# The top's OpenROAD sessions run on six cores of their own, beside the
# partition's sign-off on cores 6 to 10.
TOP_THREADS  := 6
TOP_CORES    := 0-5
TOP_OPENROAD := taskset -c $(TOP_CORES) openroad -exit -no_splash -threads $(TOP_THREADS)
TOP_VIEWS    := $(BUILD)/sdi_port/abstract
TOP_LEF      := $(TOP_VIEWS)/sdi_port.lef
TOP_PORT     := $(TOP_LEF) $(foreach corner,slow fast,$(TOP_VIEWS)/sdi_port_$(corner).lib)
TOP_SETUP    := flow/coua_sdi/setup.tcl constraints/coua_sdi.func.sdc
TOP_ENV      := BUILD_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen
TOP_STAGE     = $(TOP_ENV) $(TOP_OPENROAD) $(1) > $(TOP_DIR)/$(2).log 2>&1 || { tail -20 $(TOP_DIR)/$(2).log; exit 1; }

# The partitions stay black boxes with their RTL ports. The hub and the
# top-level wiring are synthesized flat. The partition's SRAM view is read
# too, since the elaborator still resolves the black box's own instances.
TOP_RTL      := $(sort $(wildcard rtl/*.sv))
TOP_FILES    := --blackboxed-module sdi_port rtl/sdi_pkg.sv rtl/coua_sdi.sv
TOP_MACROS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: coua_sdi coua_sdi-synth coua_sdi-floorplan coua_sdi-place coua_sdi-clock \
        coua_sdi-grt coua_sdi-route coua_sdi-eco coua_sdi-gds coua_sdi-views \
        coua_sdi-check \
        coua_sdi-image coua_sdi-image-route coua_sdi-image-gds coua_sdi-antenna coua_sdi-pin-diodes

coua_sdi: coua_sdi-place coua_sdi-check

coua_sdi-synth: $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: FORCE
	$(call run_stage,$@,$(TOP_RTL) flow/synth.tcl flow/coua_sdi/synth.tcl,\
	  DESIGN=coua_sdi OUT_DIR=$(TOP_DIR) PERIOD_PS=6734 \
	  MACROS="$(TOP_MACROS)" RTL_DIR=rtl RTL_FILES="$(TOP_FILES)" \
	  $(YOSYS) -q -c flow/coua_sdi/synth.tcl -l $(TOP_DIR)/1_synth.log > /dev/null)

coua_sdi-floorplan: $(TOP_DIR)/2_floorplan.odb
# The floorplan and the grid read the partition's outline and pins alone,
# so new timing views rebuild the top from placement on.
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_LEF) FORCE
	$(call run_stage,$@,$< $(TOP_LEF) $(TOP_SETUP) flow/coua_sdi/floorplan.tcl flow/coua_sdi/pdn.tcl,\
	  $(call TOP_STAGE,flow/coua_sdi/floorplan.tcl,2_1_floorplan) && \
	  $(call TOP_STAGE,flow/coua_sdi/pdn.tcl,2_2_pdn))

coua_sdi-place: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_PORT) FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_SETUP) flow/coua_sdi/place.tcl,\
	  $(call TOP_STAGE,flow/coua_sdi/place.tcl,3_place))

# Unclocked partition views are replaced for this stage by a run-time copy
# with a built tree's pin load and insertion delay. Nothing built on such a
# copy is judged.
TOP_CLOCK_VIEWS  := $(TOP_DIR)/clock_views
TOP_PIN_LOAD     := 0.16
TOP_INSERTION    := slow=1.90 fast=0.97
TOP_CLOCK_ENV     = BUILD_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_CLOCK_VIEWS) QT_QPA_PLATFORM=offscreen

coua_sdi-clock: $(TOP_DIR)/4_clock.odb
$(TOP_DIR)/4_clock.odb: $(TOP_DIR)/3_place.odb FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_SETUP) flow/coua_sdi/clock.tcl flow/coua_sdi/clock_view.py,\
	  mkdir -p $(TOP_CLOCK_VIEWS) && \
	  for entry in $(TOP_INSERTION); do \
	    python3 flow/coua_sdi/clock_view.py $(TOP_VIEWS)/sdi_port_$${entry%%=*}.lib $(TOP_CLOCK_VIEWS)/sdi_port_$${entry%%=*}.lib \
	      --pin-load $(TOP_PIN_LOAD) --insertion $${entry##*=} || exit 1; \
	  done && \
	  $(TOP_CLOCK_ENV) $(TOP_OPENROAD) flow/coua_sdi/clock.tcl > $(TOP_DIR)/4_clock.log 2>&1 || { tail -20 $(TOP_DIR)/4_clock.log; exit 1; })

# Repair, partition diodes and global route, where no overflow may remain.
# The partition's final netlist tells which of its inputs lead to a gate.
TOP_PORT_NETLIST := $(BUILD)/sdi_port/6_final.v
coua_sdi-grt: $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_clock.odb FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_PORT_NETLIST) $(TOP_SETUP) flow/coua_sdi/global_route.tcl flow/coua_sdi/diodes.tcl,\
	  PORT_NETLIST=$(TOP_PORT_NETLIST) $(call TOP_STAGE,flow/coua_sdi/global_route.tcl,5_1_grt) && \
	  bash scripts/check_overflow.sh $(TOP_DIR)/5_1_grt.log)

coua_sdi-route: $(TOP_DIR)/5_route.odb
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_SETUP) flow/coua_sdi/route.tcl,\
	  $(call TOP_STAGE,flow/coua_sdi/route.tcl,5_route))

# The final database with its DEF, netlist and a SPEF for each corner, and
# the GDS with the routed partition merged in. The slew pass and the timing
# round each read the corner parasitics of the database before them, from a
# session of their own, and the timing round trims the clock on them first.
TOP_ECO_LIB := flow/lib/parasitics.tcl flow/lib/eco.tcl
TOP_ECO     := flow/coua_sdi/extract.tcl flow/coua_sdi/slew.tcl flow/coua_sdi/eco.tcl
coua_sdi-eco: $(TOP_DIR)/7_fix.odb $(TOP_DIR)/7_fix.gds
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_route.odb FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_SETUP) $(TOP_ECO_LIB) $(TOP_ECO),\
	  EXTRACT=5_route $(call TOP_STAGE,flow/coua_sdi/extract.tcl,6_0_extract) && \
	  $(call TOP_STAGE,flow/coua_sdi/slew.tcl,6_1_slew) && \
	  EXTRACT=6_1_slew $(call TOP_STAGE,flow/coua_sdi/extract.tcl,6_2_extract) && \
	  $(call TOP_STAGE,flow/coua_sdi/eco.tcl,6_final))

# The last repairs on the final database, a scripted ECO stage: the library
# SRAMs' shared write data, the clock trim on the final extraction, and hold
# into the partitions that flat timing reads short. Its database is
# the one that sign-off, the views and the own checks read.
# Flat timing of both levels' final netlists gives each partition's mean
# register arrival at the slow and the fast corner, which the last stage
# counts with in place of the views' figure.
TOP_FLAT_STA   := taskset -c $(TOP_CORES) sta -exit -no_splash
TOP_FLAT_CLOCK := $(foreach corner,slow fast,$(TOP_DIR)/6_final_clock_$(corner).txt)
$(TOP_DIR)/6_final_clock_%.txt: $(TOP_DIR)/6_final.odb $(PORT_DIR)/6_final.odb FORCE
	$(call run_stage,$@,$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final_$*.spef $(PORT_DIR)/6_final.v $(PORT_DIR)/6_final_$*.spef \
	    flow/coua_sdi/flat_clock.tcl scripts/boundary.tcl constraints/coua_sdi.func.sdc,\
	  FLAT_CORNER=$* BUILD_DIR=$(TOP_DIR) PORT_DIR=$(PORT_DIR) $(TOP_FLAT_STA) flow/coua_sdi/flat_clock.tcl \
	    > $(TOP_DIR)/6_final_clock_$*.log 2>&1 || { tail -20 $(TOP_DIR)/6_final_clock_$*.log; exit 1; })

TOP_FINAL_STAGE := 7_fix
coua_sdi-fix: $(TOP_DIR)/7_fix.odb
$(TOP_DIR)/7_fix.odb: $(TOP_DIR)/6_final.odb $(TOP_FLAT_CLOCK) FORCE
	$(call run_stage,$@,$< $(TOP_PORT) $(TOP_SETUP) $(TOP_ECO_LIB) flow/coua_sdi/fix.tcl flow/coua_sdi/port_hold.tcl \
	    $(TOP_VIEWS)/sdi_port_slow.latency $(TOP_VIEWS)/sdi_port_fast.latency $(TOP_FLAT_CLOCK),\
	  $(call TOP_STAGE,flow/coua_sdi/fix.tcl,7_fix))

TOP_PORT_GDS := $(BUILD)/sdi_port/6_final.gds
coua_sdi-gds: $(TOP_DIR)/7_fix.gds
$(TOP_DIR)/7_fix.gds: $(TOP_DIR)/7_fix.odb $(TOP_PORT_GDS) FORCE
	$(call run_stage,$@,$< $(TOP_LEF) $(TOP_PORT_GDS) flow/lib/stream.sh,\
	  flow/lib/stream.sh $(TOP_DIR)/7_fix.def coua_sdi $@ $(TOP_MACROS) $(TOP_LEF):$(TOP_PORT_GDS) \
	    > $(TOP_DIR)/7_fix_gds.log 2>&1 || { tail -20 $(TOP_DIR)/7_fix_gds.log; exit 1; })

# ---- Hand-off views --------------------------------------------------------
# LEF, a timing view for each corner and an SDC for each mode, each written
# in a session of its own, with the final netlist and SPEF beside them.
TOP_VIEW_DIR  := $(TOP_DIR)/views
TOP_VIEW_NAMES := lef slow typ fast func shift
TOP_VIEW_FILES := $(TOP_VIEW_DIR)/coua_sdi.lef \
                  $(foreach corner,slow typ fast,$(TOP_VIEW_DIR)/coua_sdi_$(corner).lib $(TOP_VIEW_DIR)/coua_sdi_$(corner).spef) \
                  $(foreach mode,func shift,$(TOP_VIEW_DIR)/coua_sdi.$(mode).sdc) \
                  $(TOP_VIEW_DIR)/coua_sdi.v
TOP_VIEW_ENV  := BUILD_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_VIEWS) QT_QPA_PLATFORM=offscreen

coua_sdi-views: $(TOP_VIEW_FILES)
$(TOP_VIEW_DIR)/coua_sdi.lef: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb FORCE
	$(call run_stage,$@,$< flow/coua_sdi/views.tcl,\
	  VIEW=lef $(TOP_VIEW_ENV) $(TOP_OPENROAD) flow/coua_sdi/views.tcl > $(TOP_DIR)/views_lef.log 2>&1 || { tail -20 $(TOP_DIR)/views_lef.log; exit 1; })
$(TOP_VIEW_DIR)/coua_sdi_%.lib: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb FORCE
	$(call run_stage,$@,$< $(TOP_VIEWS)/sdi_port_$*.lib $(TOP_DIR)/$(TOP_FINAL_STAGE)_$*.spef constraints/coua_sdi.func.sdc flow/coua_sdi/views.tcl,\
	  VIEW=$* $(TOP_VIEW_ENV) $(TOP_OPENROAD) flow/coua_sdi/views.tcl > $(TOP_DIR)/views_$*.log 2>&1 || { tail -20 $(TOP_DIR)/views_$*.log; exit 1; })
$(TOP_VIEW_DIR)/coua_sdi.%.sdc: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb FORCE
	$(call run_stage,$@,$< $(TOP_VIEWS)/sdi_port_slow.lib constraints/coua_sdi.$*.sdc flow/coua_sdi/views.tcl,\
	  VIEW=$* $(TOP_VIEW_ENV) $(TOP_OPENROAD) flow/coua_sdi/views.tcl > $(TOP_DIR)/views_$*.log 2>&1 || { tail -20 $(TOP_DIR)/views_$*.log; exit 1; })
$(TOP_VIEW_DIR)/coua_sdi_%.spef: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
	@mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_DIR)/$(TOP_FINAL_STAGE)_$*.spef $@
$(TOP_VIEW_DIR)/coua_sdi.v: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
	@mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_DIR)/$(TOP_FINAL_STAGE).v $@

# The floorplan targets, held on the placed database
coua_sdi-check: $(TOP_DIR)/3_place.odb
	TOP_DB=$< $(TOP_OPENROAD) -no_init scripts/check_top_floorplan.tcl

# Flat timing across both levels stands in flow/flat.mk.

# The strict antenna deck on the top's GDS, one thread on one core of the
# top's own. It takes over half an hour.
coua_sdi-antenna: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds
	taskset -c 11 bash flow/coua_sdi/antenna.sh $< $(TOP_DIR)/antenna

# Every partition pin net that needs a diode carries one in the final
# database, which a buffer put in front of a pin after global route breaks.
coua_sdi-pin-diodes: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
	TOP_DB=$< PORT_NETLIST=$(TOP_PORT_NETLIST) $(TOP_OPENROAD) -no_init flow/coua_sdi/pin_diodes.tcl

# The committed layout pictures, drawn from the placed and the final
# database
coua_sdi-image: $(TOP_DIR)/3_place.odb
	BUILD_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/coua_sdi/image.tcl

coua_sdi-image-route: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
	BUILD_DIR=$(TOP_DIR) STAGE=$(TOP_FINAL_STAGE) PICTURE=doc/images/coua_sdi_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/coua_sdi/image.tcl

# The README's picture, drawn from the final GDS with the routed partitions
# merged
coua_sdi-image-gds: $(TOP_DIR)/$(TOP_FINAL_STAGE).gds
	$(or $(PYTHON_EXE),python3) scripts/gds_image.py $< doc/images/coua_sdi_gds.png --top coua_sdi
