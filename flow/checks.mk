# ============================================================================
# checks.mk  Own checks of the final layouts and netlists
# ============================================================================

CHECKS_DIR      := $(BUILD)/checks2
CHECKS_PYTHON   := $(or $(PYTHON_EXE),python3)
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# The top's final views. Override TOP_FINAL for another stage, such as
# TOP_FINAL=build/coua_sdi/6_final.
PORT_FINAL        := $(PORT_DIR)/6_final
TOP_FINAL         ?= $(TOP_DIR)/7_fix
CHANNELS_DEMO_DB  := $(TOP_DIR)/3_place.odb

.PHONY: checks-final check-tm2-port check-tm2-top check-utilization check-channels \
        check-clock-slew-limit check-xb-final-port check-xb-final-top \
        check-scan-final-port check-scan-final-top check-xstate-final \
        check-input-slew-port \
        checks-demo-layout checks-demo-tm2 checks-demo-utilization checks-demo-channels \
        checks-demo-clock-slew-limit checks-demo-input-slew

checks-final: check-tm2-port check-tm2-top check-utilization check-channels \
              check-clock-slew-limit check-xb-final-port check-xb-final-top \
              check-scan-final-port check-scan-final-top check-xstate-final \
              check-input-slew-port

# ---- Layout ----------------------------------------------------------------
# The partition carries no TopMetal2, so its GDS may hold none.
check-tm2-port:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(PORT_FINAL).gds --min-shapes 0 \
	  --report $(CHECKS_DIR)/tm2/sdi_port.lyrdb

check-tm2-top:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(TOP_FINAL).gds --top coua_sdi \
	  --report $(CHECKS_DIR)/tm2/coua_sdi.lyrdb

check-utilization:
	PORT_DB=$(PORT_FINAL).odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl

check-channels:
	TOP_DB=$(TOP_FINAL).odb $(CHECKS_OPENROAD) scripts/check_channels.tcl

check-clock-slew-limit:
	bash scripts/check_clock_slew_limit.sh $(sort $(wildcard constraints/*.sdc))

# ---- Final netlists --------------------------------------------------------
check-xb-final-port:
	python3 scripts/count_xb_stages.py --port $(PORT_FINAL).v

check-xb-final-top:
	python3 scripts/count_xb_stages.py --top $(TOP_FINAL).v --port $(PORT_FINAL).v

check-scan-final-port:
	SCAN_OUT=$(CHECKS_DIR)/scan_final PORT_NETLIST=$(PORT_FINAL).v bash scripts/scan_shift_sim.sh port

check-scan-final-top:
	SCAN_OUT=$(CHECKS_DIR)/scan_final TOP_NETLIST=$(TOP_FINAL).v PORT_NETLIST=$(PORT_FINAL).v \
	  bash scripts/scan_shift_sim.sh top

check-xstate-final:
	XSTATE_OUT=$(CHECKS_DIR)/xstate_final TOP_NETLIST=$(TOP_FINAL).v PORT_NETLIST=$(PORT_FINAL).v \
	  bash scripts/xstate_sim.sh placed

# ---- Partition timing at its stated input slew -----------------------------
# The final partition on the flow's corner extraction, in function mode at
# the slow and fast corners, with every data input at the slew of
# flow/sdi_port/input_slew.tcl in place of the sign-off driver
check-input-slew-port:
	PORT_DB=$(PORT_FINAL).odb PORT_SPEF=$(PORT_FINAL) SLEW_OUT=$(CHECKS_DIR)/input_slew \
	  bash scripts/check_input_slew.sh

# ---- Failing demonstrations ------------------------------------------------
checks-demo-layout: checks-demo-tm2 checks-demo-utilization checks-demo-channels \
                    checks-demo-clock-slew-limit

checks-demo-tm2:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(PORT_FINAL).gds \
	  --broken $(CHECKS_DIR)/tm2/broken_sdi_port.gds --report $(CHECKS_DIR)/tm2/broken_sdi_port.lyrdb

checks-demo-utilization:
	PORT_DB=$(PORT_FINAL).odb UTIL_BROKEN=$(CHECKS_DIR)/utilization/broken_sdi_port.odb \
	  $(CHECKS_OPENROAD) scripts/check_utilization.tcl

checks-demo-channels:
	TOP_DB=$(CHANNELS_DEMO_DB) CHANNELS_BROKEN=$(CHECKS_DIR)/channels/broken_coua_sdi.odb \
	  $(CHECKS_OPENROAD) scripts/check_channels.tcl

# A copy of the partition's function constraints with a clock path limit
checks-demo-clock-slew-limit:
	@mkdir -p $(CHECKS_DIR)/slew
	cp constraints/sdi_port.func.sdc $(CHECKS_DIR)/slew/broken_sdi_port.func.sdc
	echo "set_max_transition 0.5 -clock_path [all_clocks]" >> $(CHECKS_DIR)/slew/broken_sdi_port.func.sdc
	@if bash scripts/check_clock_slew_limit.sh $(CHECKS_DIR)/slew/broken_sdi_port.func.sdc; then \
	  echo "CLOCK SLEW DEMO FAIL: the copy with a clock path limit passed"; exit 1; \
	else \
	  echo "CLOCK SLEW DEMO PASS: the copy with a clock path limit failed as it must"; \
	fi

# A slew of 3.0 ns and a missing SPEF, each of which must fail
checks-demo-input-slew:
	@if INPUT_SLEW=3.0 PORT_DB=$(PORT_FINAL).odb PORT_SPEF=$(PORT_FINAL) \
	    SLEW_OUT=$(CHECKS_DIR)/input_slew/broken_slew bash scripts/check_input_slew.sh; then \
	  echo "INPUT SLEW DEMO FAIL: a slew of 3.0 ns passed"; exit 1; \
	fi
	@if PORT_DB=$(PORT_FINAL).odb PORT_SPEF=$(CHECKS_DIR)/input_slew/missing \
	    SLEW_OUT=$(CHECKS_DIR)/input_slew/broken_spef bash scripts/check_input_slew.sh; then \
	  echo "INPUT SLEW DEMO FAIL: a missing SPEF passed"; exit 1; \
	fi
	@echo "INPUT SLEW DEMO PASS: a slew of 3.0 ns and a missing SPEF failed as they must"
