# The patch is computed against release 1.0's final partition database and
# applied there as one scripted stage: new cones, new flops on free clock
# leaf sinks and in the scan chains, dead gates removed, release cells
# locked while the new ones are legalised, changed nets routed again, then
# two rounds of repair, each on the routed patch's own extraction, with the
# repaired nets routed again.
# The extraction, GDS and views follow as in release 1.0.
ECO_PORT_START := $(PORT_DIR)/6_final.odb
ECO_TOP_DIR    := $(ECO_DIR)/coua_sdi
# Every session of the stage runs on fourteen threads, the count at which
# it repeats exactly.
ECO_CORES      := 0-13
ECO_OPENROAD    = taskset -c $(ECO_CORES) openroad -exit -no_splash -threads $(1)
ECO_PORT_ENV   := BUILD_DIR=$(ECO_PORT_DIR) RELEASE_DB=$(ECO_PORT_START) QT_QPA_PLATFORM=offscreen
ECO_PORT_STAGE  = $(ECO_PORT_ENV) $(call ECO_OPENROAD,$(3)) -log $(ECO_PORT_DIR)/$(2).log $(1) > /dev/null 2>&1 || { tail -20 $(ECO_PORT_DIR)/$(2).log; exit 1; }
ECO_PORT_FLOW  := flow/eco/patch.py flow/eco/netlist.py flow/eco/start.tcl flow/eco/sdi_port.tcl \
                  flow/eco/sdi_port_route.tcl flow/eco/sdi_port_repair.tcl flow/eco/sdi_port_antenna.tcl flow/lib/eco.tcl flow/lib/parasitics.tcl flow/sdi_port/extract.tcl
ECO_PORT_VIEWS := $(ECO_PORT_DIR)/abstract/sdi_port.lef \
                  $(foreach corner,slow typ fast,$(ECO_PORT_DIR)/abstract/sdi_port_$(corner).lib)

.PHONY: eco-port eco-port-views eco-top eco-signoff

eco-port: $(ECO_PORT_DIR)/6_final.odb $(ECO_PORT_DIR)/6_final.gds $(ECO_PORT_VIEWS)

$(ECO_PORT_DIR)/6_final.odb: $(ECO_PORT_START) $(ECO_PORT_DIR)/1_synth.v FORCE
	$(call run_stage,$@,$(ECO_PORT_START) $(ECO_PORT_DIR)/1_synth.v $(PORT_LIB) $(ECO_PORT_FLOW),\
	  mkdir -p $(ECO_PORT_DIR)/reports && \
	  openroad -python -exit -no_splash flow/eco/patch.py $(ECO_PORT_START) $(ECO_PORT_DIR)/1_synth.v \
	    $(ECO_PORT_DIR)/patch_edits.tcl $(ECO_PORT_DIR)/patch_report.json > $(ECO_PORT_DIR)/6_patch_edits.log 2>&1 && \
	  $(call ECO_PORT_STAGE,flow/eco/sdi_port.tcl,6_1_patch,14) && \
	  $(call ECO_PORT_STAGE,flow/eco/sdi_port_route.tcl,6_2_route,14) && \
	  STAGE=6_2_routed $(call ECO_PORT_STAGE,flow/sdi_port/extract.tcl,6_2_extract,14) && \
	  REPAIR_FROM=6_2_routed REPAIR_TO=6_2_repair1 $(call ECO_PORT_STAGE,flow/eco/sdi_port_repair.tcl,6_2_repair1,14) && \
	  STAGE=6_2_repair1 $(call ECO_PORT_STAGE,flow/sdi_port/extract.tcl,6_2_extract1,14) && \
	  REPAIR_FROM=6_2_repair1 REPAIR_TO=6_2_repaired $(call ECO_PORT_STAGE,flow/eco/sdi_port_repair.tcl,6_2_repair2,14) && \
	  $(call ECO_PORT_STAGE,flow/eco/sdi_port_antenna.tcl,6_3_antenna,14) && \
	  STAGE=6_final $(call ECO_PORT_STAGE,flow/sdi_port/extract.tcl,6_final_extract,14))

$(ECO_PORT_DIR)/6_final.gds: $(ECO_PORT_DIR)/6_final.odb FORCE
	$(call run_stage,$@,$< flow/lib/stream.sh,\
	  flow/lib/stream.sh $(ECO_PORT_DIR)/6_final.def sdi_port $@ $(PORT_MACROS) \
	    > $(ECO_PORT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_PORT_DIR)/6_final_gds.log; exit 1; })

eco-port-views: $(ECO_PORT_VIEWS)
$(ECO_PORT_DIR)/abstract/sdi_port.lef: $(ECO_PORT_DIR)/6_final.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/abstract.tcl,\
	  VIEW=lef SOURCE=$< $(call ECO_PORT_STAGE,flow/sdi_port/abstract.tcl,abstract_lef,4))
$(ECO_PORT_DIR)/abstract/sdi_port_%.lib: $(ECO_PORT_DIR)/6_final.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/abstract.tcl flow/lib/parasitics.tcl \
	    flow/sdi_port/view_slew.py flow/sdi_port/input_slew.tcl,\
	  VIEW=$* SOURCE=$< $(call ECO_PORT_STAGE,flow/sdi_port/abstract.tcl,abstract_$*,4) && \
	  python3 flow/sdi_port/view_slew.py $@ flow/sdi_port/input_slew.tcl)

# ----------------------------------------------------------------------------
# Top with the ECO partition
# ----------------------------------------------------------------------------
# The top's own netlist, placement and routing stay release 1.0's. Its final
# database, netlist and extraction are copied beside the new merged GDS so
# that the own checks and views read one folder.
ECO_TOP_FILES := 7_fix.odb 7_fix.def 7_fix.v $(foreach corner,slow typ fast,7_fix_$(corner).spef)
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views/coua_sdi.lef \
                 $(foreach corner,slow typ fast,$(ECO_TOP_DIR)/views/coua_sdi_$(corner).lib)
ECO_TOP_ENV   := BUILD_DIR=$(ECO_TOP_DIR) PORT_VIEWS=$(ECO_PORT_DIR)/abstract QT_QPA_PLATFORM=offscreen

eco-top: $(ECO_TOP_DIR)/7_fix.gds $(ECO_TOP_VIEWS)

$(ECO_TOP_DIR)/7_fix.odb: $(TOP_DIR)/7_fix.odb FORCE
	$(call run_stage,$@,$(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)),\
	  mkdir -p $(ECO_TOP_DIR) && cp $(addprefix $(TOP_DIR)/,$(ECO_TOP_FILES)) $(ECO_TOP_DIR)/)

$(ECO_TOP_DIR)/7_fix.gds: $(ECO_TOP_DIR)/7_fix.odb $(ECO_PORT_DIR)/6_final.gds $(ECO_PORT_DIR)/abstract/sdi_port.lef FORCE
	$(call run_stage,$@,$(ECO_TOP_DIR)/7_fix.def $(ECO_PORT_DIR)/6_final.gds $(ECO_PORT_DIR)/abstract/sdi_port.lef flow/lib/stream.sh,\
	  flow/lib/stream.sh $(ECO_TOP_DIR)/7_fix.def coua_sdi $@ $(TOP_MACROS) \
	    $(ECO_PORT_DIR)/abstract/sdi_port.lef:$(ECO_PORT_DIR)/6_final.gds \
	    > $(ECO_TOP_DIR)/7_fix_gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/7_fix_gds.log; exit 1; })

$(ECO_TOP_DIR)/views/coua_sdi.lef: $(ECO_TOP_DIR)/7_fix.odb FORCE
	$(call run_stage,$@,$< flow/coua_sdi/views.tcl,\
	  VIEW=lef $(ECO_TOP_ENV) $(TOP_OPENROAD) flow/coua_sdi/views.tcl > $(ECO_TOP_DIR)/views_lef.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/views_lef.log; exit 1; })
$(ECO_TOP_DIR)/views/coua_sdi_%.lib: $(ECO_TOP_DIR)/7_fix.odb $(ECO_PORT_DIR)/abstract/sdi_port_%.lib FORCE
	$(call run_stage,$@,$< $(ECO_PORT_DIR)/abstract/sdi_port_$*.lib $(ECO_TOP_DIR)/7_fix_$*.spef constraints/coua_sdi.func.sdc flow/coua_sdi/views.tcl,\
	  VIEW=$* $(ECO_TOP_ENV) $(TOP_OPENROAD) flow/coua_sdi/views.tcl > $(ECO_TOP_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/views_$*.log; exit 1; })

# ----------------------------------------------------------------------------
# Release 1.1 sign-off and own checks
# ----------------------------------------------------------------------------
# Both ECO configurations with their records, then the own checks on the
# ECO's layouts, read from the ECO's folders and sign-off runs. The global
# route overflow is judged on a fresh global route of the patched placement.
.PHONY: signoff-port-eco signoff-top-eco checks-eco eco-overflow

signoff-port-eco: eco-port
	@$(call SIGNOFF_LEVEL,sdi_port_eco,taskset -c $(PORT_SIGNOFF_CORES),$(SIGNOFF_JOBS))

signoff-top-eco: eco-top signoff-port-eco
	@$(call SIGNOFF_LEVEL,coua_sdi_eco,taskset -c $(TOP_SIGNOFF_CORES),$(TOP_SIGNOFF_JOBS))

eco-overflow: $(ECO_PORT_DIR)/6_final.odb
	$(ECO_PORT_ENV) $(call ECO_OPENROAD,2) -log $(ECO_PORT_DIR)/6_overflow.log flow/eco/overflow.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO_PORT_DIR)/6_overflow.log; exit 1; }
	bash scripts/check_overflow.sh $(ECO_PORT_DIR)/6_overflow.log

checks-eco:
	@status=0; \
	$(MAKE) -k checks-final PORT_FINAL=$(ECO_PORT_DIR)/6_final TOP_FINAL=$(ECO_TOP_DIR)/7_fix \
	  CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) -k coua_sdi-flat FLAT_DIR=$(ECO_DIR)/flat FLAT_TOP_RUN=$(BUILD)/signoff/coua_sdi_eco \
	  FLAT_PORT_RUN=$(BUILD)/signoff/sdi_port_eco FLAT_SLEW_VIEW=$(ECO_PORT_DIR)/abstract/sdi_port_slow.lib || status=1; \
	$(MAKE) -k coua_sdi-pin-diodes TOP_PORT_NETLIST=$(ECO_PORT_DIR)/6_final.v || status=1; \
	$(MAKE) -k eco-overflow || status=1; \
	echo "checks-eco: exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.1 hand-off
# ----------------------------------------------------------------------------
# Release 1.0's package rules on the ECO's folders: the ECO partition and
# the merged top GDS and views, with the top's own database unchanged.
ECO_HANDOFF_DIR  := $(BUILD)/handoff-1.1
ECO_HANDOFF_RUNS ?= sdi_port_eco-01= coua_sdi-20=dfe607af8378

.PHONY: handoff-1.1
handoff-1.1: eco-port eco-top
	$(MAKE) handoff HANDOFF_VIEWS= HANDOFF_DIR=$(ECO_HANDOFF_DIR) PORT_DIR=$(ECO_PORT_DIR) TOP_DIR=$(ECO_TOP_DIR) \
	  HANDOFF_RUNS="$(ECO_HANDOFF_RUNS)" \
	  HANDOFF_MANIFEST_ARGS="--release 1.1 --report sdi_port=sdi_port_eco --report coua_sdi=coua_sdi_eco"

# The committed picture of the ECO partition, the patch's cells selected
# (doc/images/sdi_port_eco.png, written by flow/eco/image.tcl)
.PHONY: eco-image
eco-image: $(ECO_PORT_DIR)/6_final.odb
	BUILD_DIR=$(ECO_PORT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/eco/image.tcl
