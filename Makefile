# ============================================================================
# Makefile  Coua-SDI synthesis, layout and hand-off views
# ============================================================================

SHELL    := /bin/bash
BUILD    := build
THREADS  := 10
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
YOSYS    := yosys

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all FORCE
all: sdi_port

# ----------------------------------------------------------------------------
# Stages by content
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs has changed. Each
# output keeps the hash of the inputs it was made from in OUTPUT.inputs.
inputs_hash = cat $(2) | sha256sum | cut -c1-32
unchanged   = [ -f $(1) ] && [ "$$($(call inputs_hash,$(1),$(2)))" = "$$(cat $(1).inputs 2>/dev/null)" ]
record      = $(call inputs_hash,$(1),$(2)) > $(1).inputs

# $(call run_stage,OUTPUT,INPUTS,COMMAND)
define run_stage
	@mkdir -p $(dir $(1))
	@if $(call unchanged,$(1),$(2)); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running"; \
	  $(3) && $(call record,$(1),$(2)); \
	fi
endef

# ----------------------------------------------------------------------------
# Partition sdi_port
# ----------------------------------------------------------------------------
PORT_DIR   := $(BUILD)/sdi_port
PORT_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
PORT_RTL   := $(sort $(wildcard rtl/*.sv))
PORT_TOP   ?= rtl/sdi_pkg.sv rtl/sdi_port.sv
PORT_LIB   := $(filter-out flow/lib/image.tcl flow/lib/parasitics.tcl flow/lib/eco.tcl,$(sort $(wildcard flow/lib/*.tcl))) \
              flow/sdi_port/setup.tcl constraints/sdi_port.func.sdc
PORT_ENV   := BUILD_DIR=$(PORT_DIR) QT_QPA_PLATFORM=offscreen
PORT_STAGE  = $(PORT_ENV) $(OPENROAD) -log $(PORT_DIR)/$(2).log $(1) > /dev/null 2>&1 || { tail -20 $(PORT_DIR)/$(2).log; exit 1; }

.PHONY: sdi_port sdi_port-synth sdi_port-floorplan sdi_port-place sdi_port-clock \
        sdi_port-route sdi_port-eco sdi_port-gds sdi_port-abstract sdi_port-check \
        sdi_port-image

sdi_port: sdi_port-place sdi_port-check sdi_port-abstract

sdi_port-synth: $(PORT_DIR)/1_synth.v
$(PORT_DIR)/1_synth.v: FORCE
	$(call run_stage,$@,$(PORT_RTL) $(PORT_TOP) flow/synth.tcl,\
	  DESIGN=sdi_port OUT_DIR=$(PORT_DIR) PERIOD_PS=6734 \
	  MACROS="$(PORT_MACROS)" RTL_DIR=rtl RTL_FILES="$(PORT_TOP)" \
	  $(YOSYS) -q -c flow/synth.tcl -l $(PORT_DIR)/1_synth.log > /dev/null)

sdi_port-floorplan: $(PORT_DIR)/2_floorplan.odb
$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/1_synth.v FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/floorplan.tcl flow/sdi_port/pdn.tcl,\
	  $(call PORT_STAGE,flow/sdi_port/floorplan.tcl,2_floorplan))

sdi_port-place: $(PORT_DIR)/3_place.odb
$(PORT_DIR)/3_place.odb: $(PORT_DIR)/2_floorplan.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/place.tcl flow/sdi_port/channel.tcl flow/lib/image.tcl,\
	  $(call PORT_STAGE,flow/sdi_port/place.tcl,3_place))

sdi_port-clock: $(PORT_DIR)/4_clock.odb
$(PORT_DIR)/4_clock.odb: $(PORT_DIR)/3_place.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/clock.tcl flow/sdi_port/channel.tcl,\
	  $(call PORT_STAGE,flow/sdi_port/clock.tcl,4_clock))

sdi_port-route: $(PORT_DIR)/5_route.odb
$(PORT_DIR)/5_route.odb: $(PORT_DIR)/4_clock.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/route.tcl flow/sdi_port/xb_hold.tcl,\
	  $(call PORT_STAGE,flow/sdi_port/route.tcl,5_route))

# The ECO stage repairs on its own extraction, each step in a session of its
# own, since extraction drops the router's patches: antennas, extraction,
# clock buffers moved to their loads and buffers on long channel wires,
# extraction, timing round with the drivers read again after it and fill,
# and the final extraction with its figures. The final database comes with its GDS,
# which sign-off reads beside it.
PORT_ECO := flow/sdi_port/antenna.tcl flow/sdi_port/eco_slew.tcl flow/sdi_port/eco.tcl \
            flow/sdi_port/drivers.tcl flow/sdi_port/xb_hold.tcl flow/sdi_port/extract.tcl flow/sdi_port/input_slew.tcl flow/lib/eco.tcl flow/lib/parasitics.tcl
PORT_EXTRACT = STAGE=$(1) $(call PORT_STAGE,flow/sdi_port/extract.tcl,$(1)_extract)

sdi_port-eco: $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.gds
$(PORT_DIR)/6_final.odb: $(PORT_DIR)/5_route.odb FORCE
	$(call run_stage,$@,$< $(PORT_LIB) $(PORT_ECO),\
	  $(call PORT_STAGE,flow/sdi_port/antenna.tcl,6_1_antenna) && \
	  $(call PORT_EXTRACT,6_1_antenna) && \
	  $(call PORT_STAGE,flow/sdi_port/eco_slew.tcl,6_2_slew) && \
	  $(call PORT_EXTRACT,6_2_slew) && \
	  $(call PORT_STAGE,flow/sdi_port/eco.tcl,6_final) && \
	  $(call PORT_EXTRACT,6_final))

sdi_port-gds: $(PORT_DIR)/6_final.gds
$(PORT_DIR)/6_final.gds: $(PORT_DIR)/6_final.odb FORCE
	$(call run_stage,$@,$< flow/lib/stream.sh,\
	  flow/lib/stream.sh $(PORT_DIR)/6_final.def sdi_port $@ $(PORT_MACROS) \
	    > $(PORT_DIR)/6_final_gds.log 2>&1 || { tail -20 $(PORT_DIR)/6_final_gds.log; exit 1; })

# Timing views are written one corner to a session, since with several
# corners loaded every view gets the slow corner's clock to output. They are
# taken from the final database, with extracted parasitics, so that the
# clock pin shows the tree's root and the arcs hold the routed tree's delay.
# Each Liberty view then gets the stated input slew as the limit of its data
# inputs.
PORT_ABSTRACT_SOURCE := $(PORT_DIR)/6_final.odb
PORT_VIEWS := $(PORT_DIR)/abstract/sdi_port.lef \
              $(foreach corner,slow typ fast,$(PORT_DIR)/abstract/sdi_port_$(corner).lib)

sdi_port-abstract: $(PORT_VIEWS)
$(PORT_DIR)/abstract/sdi_port.lef: $(PORT_ABSTRACT_SOURCE) FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/abstract.tcl,\
	  VIEW=lef SOURCE=$< $(call PORT_STAGE,flow/sdi_port/abstract.tcl,abstract_lef))
$(PORT_DIR)/abstract/sdi_port_%.lib: $(PORT_ABSTRACT_SOURCE) FORCE
	$(call run_stage,$@,$< $(PORT_LIB) flow/sdi_port/abstract.tcl flow/lib/parasitics.tcl \
	    flow/sdi_port/view_slew.py flow/sdi_port/input_slew.tcl,\
	  VIEW=$* SOURCE=$< $(call PORT_STAGE,flow/sdi_port/abstract.tcl,abstract_$*) && \
	  python3 flow/sdi_port/view_slew.py $@ flow/sdi_port/input_slew.tcl)

sdi_port-check: $(PORT_DIR)/3_place.odb
	$(PORT_ENV) STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

# The committed layout picture is the one that the placement stage writes.
sdi_port-image: $(PORT_DIR)/3_place.odb
	cp $(PORT_DIR)/3_place.png doc/images/sdi_port_place.png

# ----------------------------------------------------------------------------
# Top coua_sdi
# ----------------------------------------------------------------------------
-include flow/coua_sdi/coua_sdi.mk
-include flow/flat.mk

# ----------------------------------------------------------------------------
# Bench, sign-off and CI
# ----------------------------------------------------------------------------
.PHONY: bench signoff signoff-port signoff-top ci
SIGNOFF_JOBS       := 5
TOP_SIGNOFF_JOBS   := 10
PORT_SIGNOFF_CORES := 6-10
TOP_SIGNOFF_CORES  := 0-10

bench:
	signoff run signoff/coua_sdi.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# Every level from its sources to the final database, the whole sign-off
# of the partition and of the top with their records, then the project's
# own checks on the final layouts, flat timing across both levels and the
# diodes at the partitions' pins. The
# partition's sign-off runs on cores of its own beside the top's flow.
# Every step runs, and the target fails when any of them fails. Only a
# SIGNOFF PASS line counts, since an open verdict exits 0 too. Each
# sign-off's exit and verdict stand in build/signoff/NAME.status.
SIGNOFF_LEVEL = mkdir -p $(BUILD)/signoff && \
	{ $(2) signoff run signoff/$(1).toml -j $(3) --record > $(BUILD)/signoff/$(1).log 2>&1; \
	  code=$$?; grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(1).log || code="$$code, no SIGNOFF PASS"; \
	  echo "$$code" > $(BUILD)/signoff/$(1).status; tail -1 $(BUILD)/signoff/$(1).log; }

signoff-port: sdi_port-eco sdi_port-gds sdi_port-abstract
	@$(call SIGNOFF_LEVEL,sdi_port,taskset -c $(PORT_SIGNOFF_CORES),$(SIGNOFF_JOBS))

signoff-top: coua_sdi-eco signoff-port
	@$(call SIGNOFF_LEVEL,coua_sdi,taskset -c $(TOP_SIGNOFF_CORES),$(TOP_SIGNOFF_JOBS))

signoff:
	@status=0; \
	rm -f $(foreach level,sdi_port coua_sdi,$(BUILD)/signoff/$(level).status); \
	$(MAKE) -k -j2 signoff-top || status=1; \
	for level in sdi_port coua_sdi; do \
	  verdict=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  echo "sign-off $$level: exit $$verdict"; \
	  [ "$$verdict" = 0 ] || status=1; \
	done; \
	$(MAKE) -k checks-final coua_sdi-flat coua_sdi-pin-diodes || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# The project's own checks (doc/checks.rst)
# ----------------------------------------------------------------------------
.PHONY: check-xstate check-xstate-placed check-scan check-xb check-port-link check-bench-ones checks-demo
check-xstate:
	bash scripts/xstate_sim.sh

check-xstate-placed:
	bash scripts/xstate_sim.sh placed

check-scan:
	bash scripts/scan_shift_sim.sh

check-port-link:
	bash scripts/port_link_sim.sh rtl

check-bench-ones:
	bash scripts/bench_ones.sh rtl

check-xb:
	python3 scripts/count_xb_stages.py --port $(PORT_DIR)/3_place.v
	python3 scripts/count_xb_stages.py --top $(TOP_DIR)/3_place.v --port $(PORT_DIR)/3_place.v

# Each check on a broken copy, which must fail
checks-demo:
	bash scripts/xstate_sim.sh broken
	bash scripts/scan_shift_sim.sh broken
	bash scripts/port_link_sim.sh broken
	bash scripts/bench_ones.sh broken
	python3 scripts/count_xb_stages.py --port $(PORT_DIR)/3_place.v --broken $(BUILD)/checks/xb/broken_sdi_port.v

-include flow/checks.mk
-include flow/handoff.mk
-include flow/tables.mk

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
include model/murphi/model.mk

FORCE:
