# ============================================================================
# model.mk  Murphi protocol model runs
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_RUMUR   ?= rumur
MODEL_CC      ?= gcc
MODEL_THREADS ?= 2
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_LIMIT   := 300

# ---- Runs ------------------------------------------------------------------

# Each run is a model, the constants it overrides, and the outcome it must
# give: pass, or the text of the property that must fail. A variant that
# leaves its model unchanged fails, so a renamed constant cannot pass quietly.
# Runs that must fail use one thread, so that the first error found, and its
# trace, are the shortest and the same on every run.

MODEL_RUNS := hub_link hub_link_whole_packet hub_link_slot_grant hub_link_ungranted_far \
              hub_link_insert hub_link_single_return \
              bridge bridge_extra_hop bridge_hub_release bridge_late_ports \
              bridge_own_reset_only bridge_error_no_effect bridge_short_ahb_reset \
              bridge_flag_restart bridge_two_ack_stages bridge_direct_dispatch

hub_link_MODEL                := hub_link
hub_link_SET                  :=
hub_link_EXPECT               := pass

hub_link_whole_packet_MODEL   := hub_link
hub_link_whole_packet_SET     := CUT_THROUGH=false
hub_link_whole_packet_EXPECT  := deadlock

hub_link_slot_grant_MODEL     := hub_link
hub_link_slot_grant_SET       := FREE_SLOTS=false
hub_link_slot_grant_EXPECT    := pass

hub_link_ungranted_far_MODEL  := hub_link
hub_link_ungranted_far_SET    := FREE_SLOTS=false COUNT_GRANTED_FAR=false
hub_link_ungranted_far_EXPECT := far slot granted with an empty far buffer

hub_link_insert_MODEL         := hub_link
hub_link_insert_SET           := INSERT_CHANNEL=true
hub_link_insert_EXPECT        := pass

hub_link_single_return_MODEL  := hub_link
hub_link_single_return_SET    := INSERT_CHANNEL=true MERGE_RETURNS=false
hub_link_single_return_EXPECT := near insertion credits conserved

bridge_MODEL                  := bridge
bridge_SET                    :=
bridge_EXPECT                 := pass

bridge_extra_hop_MODEL        := bridge
bridge_extra_hop_SET          := SIDEBAND_HOPS=7
bridge_extra_hop_EXPECT       := pass

bridge_hub_release_MODEL      := bridge
bridge_hub_release_SET        := BRIDGE_WAITS_FOR_PORTS=false
bridge_hub_release_EXPECT     := pass

bridge_late_ports_MODEL       := bridge
bridge_late_ports_SET         := BRIDGE_WAITS_FOR_PORTS=false SIDEBAND_HOPS=7
bridge_late_ports_EXPECT      := register request sent into a partition in reset

bridge_own_reset_only_MODEL   := bridge
bridge_own_reset_only_SET     := CROSS_RESET=false
bridge_own_reset_only_EXPECT  := access executed after its master was reset

bridge_error_no_effect_MODEL  := bridge
bridge_error_no_effect_SET    := ERROR_MAY_WRITE_LIBRARY=false
bridge_error_no_effect_EXPECT := ERROR response to a library write that took effect

bridge_short_ahb_reset_MODEL  := bridge
bridge_short_ahb_reset_SET    := AHB_RESET_AHB=1 AHB_RESET_VIDEO=4
bridge_short_ahb_reset_EXPECT := register response that no access waits for

bridge_flag_restart_MODEL     := bridge
bridge_flag_restart_SET       := FLAG_RESTARTS_IN_RESET=false
bridge_flag_restart_EXPECT    := bridge launched with an access in flight

bridge_two_ack_stages_MODEL   := bridge
bridge_two_ack_stages_SET     := ACK_STAGES=2
bridge_two_ack_stages_EXPECT  := acknowledge that no access waits for

bridge_direct_dispatch_MODEL  := bridge
bridge_direct_dispatch_SET    := DISPATCH_STAGE=false
bridge_direct_dispatch_EXPECT := access replayed

# ---- Rules -----------------------------------------------------------------

model_edit = $(foreach c,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(c))) *: *\)[^;]*;/\1$(word 2,$(subst =, ,$(c)));/')

define model_run
$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$($(1)_MODEL).m $(MODEL_SOURCE)/model.mk
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "$(MODEL_RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	cp $$< $(MODEL_BUILD)/$(1).m
	$(if $($(1)_SET),sed -i $(call model_edit,$($(1)_SET)) $(MODEL_BUILD)/$(1).m)
	$(if $($(1)_SET),@! cmp -s $$< $(MODEL_BUILD)/$(1).m || { echo "$(1): variant leaves the model unchanged"; exit 1; })
	cd $(MODEL_BUILD) && $(MODEL_RUMUR) --threads $(if $(filter pass,$($(1)_EXPECT)),$(MODEL_THREADS),1) --quiet $(1).m --output $(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s%N); \
	 timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	 tenths=$$$$(( ($$$$(date +%s%N) - start) / 100000000 )); \
	 seconds=$$$$(( tenths / 10 )).$$$$(( tenths % 10 )); \
	 states=$$$$(grep -a -o '^[[:space:]]*[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	 if [ $$$$status -eq 124 ]; then verdict="FAIL over $(MODEL_LIMIT) s"; \
	 elif [ "$($(1)_EXPECT)" = pass ]; then \
	   if [ $$$$status -eq 0 ] && grep -a -q 'No error found' $(MODEL_BUILD)/$(1).log; then verdict=PASS; else verdict="FAIL error found"; fi; \
	 else \
	   if [ $$$$status -ne 0 ] && grep -a -A3 'error trace for' $(MODEL_BUILD)/$(1).log | grep -a -q -F '$($(1)_EXPECT)'; then verdict="PASS fails as expected"; else verdict="FAIL expected: $($(1)_EXPECT)"; fi; \
	 fi; \
	 printf '%-26s %-30s %10s states %7s s\n' $(1) "$$$$verdict" "$$$$states" "$$$$seconds" | tee $$@; \
	 case "$$$$verdict" in PASS*) ;; *) exit 1;; esac
endef

$(foreach r,$(MODEL_RUNS),$(eval $(call model_run,$(r))))

.PHONY: model
model: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).result)
	@cat $^
