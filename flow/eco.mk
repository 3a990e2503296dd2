# ============================================================================
# eco.mk  Release 1.1 source, synthesis and bench
# ============================================================================

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_FOLDERS   := rtl tb model designs tests
ECO_PATCH_DIR ?= eco
ECO_PATCHES   := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_APPLIED   := $(ECO_DIR)/applied.txt
ECO_DESIGNS   := $(ECO_DIR)/designs

.PHONY: eco-source eco-synth eco-bench

# ----------------------------------------------------------------------------
# Patched source
# ----------------------------------------------------------------------------
# The file names go into the hash with the contents, so that a file that is
# added, removed or renamed copies the tree again.
ECO_INPUTS    := $(shell find $(ECO_FOLDERS) -type f | LC_ALL=C sort) $(ECO_PATCHES)

# A hunk that needs fuzz is rejected, and rejects are discarded, so a patch
# that does not fit exactly fails and leaves nothing behind.
ECO_PATCH     := patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 \
                 --no-backup-if-mismatch --reject-file=-

# Sign-off reads the paths of a design file from the project's root, so the
# design copies name the patched tree from there. The specification stays
# the checkout's own, since no patch carries documents.
ECO_PATHS     := s:"(rtl|tb|model|tests)/:"$(ECO_SRC)/\1/:g

eco-source: $(ECO_APPLIED)
	@echo "eco-source: $$(wc -l < $(ECO_APPLIED)) of $(words $(ECO_PATCHES)) patches applied"

$(ECO_APPLIED): FORCE
	$(call run_stage,$@,<(echo $(ECO_INPUTS)) $(ECO_INPUTS),\
	  rm -rf $@ $(ECO_SRC) $(ECO_DESIGNS) && mkdir -p $(ECO_SRC) $(ECO_DESIGNS) && \
	  cp -r $(ECO_FOLDERS) $(ECO_SRC)/ && \
	  : > $(ECO_DIR)/patch.log && : > $@.new && \
	  for file in $(ECO_PATCHES); do \
	    echo "==== $$file" >> $(ECO_DIR)/patch.log; \
	    $(ECO_PATCH) < $$file >> $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }; \
	    echo $$file >> $@.new; \
	  done && \
	  if [ -n "$$(find $(ECO_SRC) -name '*.orig' -o -name '*.rej')" ]; then echo "$(ECO_SRC): backup or reject left"; exit 1; fi && \
	  for design in $(ECO_SRC)/designs/*.json; do \
	    sed -E '$(ECO_PATHS)' $$design > $(ECO_DESIGNS)/$${design##*/} || exit 1; \
	  done && \
	  mv $@.new $@)

# ----------------------------------------------------------------------------
# Patched partition synthesis
# ----------------------------------------------------------------------------
ECO_PORT_DIR  := $(ECO_DIR)/sdi_port
ECO_PORT_RTL   = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_PORT_TOP  := $(addprefix $(ECO_SRC)/,$(PORT_TOP))

eco-synth: $(ECO_PORT_DIR)/1_synth.v
$(ECO_PORT_DIR)/1_synth.v: $(ECO_APPLIED) FORCE
	$(call run_stage,$@,$(ECO_PORT_RTL) $(ECO_PORT_TOP) flow/synth.tcl,\
	  DESIGN=sdi_port OUT_DIR=$(ECO_PORT_DIR) PERIOD_PS=6734 \
	  MACROS="$(PORT_MACROS)" RTL_DIR=$(ECO_SRC)/rtl RTL_FILES="$(ECO_PORT_TOP)" \
	  $(YOSYS) -q -c flow/synth.tcl -l $(ECO_PORT_DIR)/1_synth.log > /dev/null)

# ----------------------------------------------------------------------------
# Bench of the patched tree
# ----------------------------------------------------------------------------
# Both levels run, and the target fails when either fails.
ECO_SIGNOFF     := $(ECO_DIR)/signoff
ECO_TOP_CHECKS  := lock,design,bench,mutants,coverage
ECO_PORT_CHECKS := lock,design,bench,coverage
ECO_BENCH        = signoff run signoff/$(1).toml --only $(2) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/$(1)_bench \
	  > $(ECO_SIGNOFF)/$(1)_bench.log 2>&1 || status=1; tail -1 $(ECO_SIGNOFF)/$(1)_bench.log

eco-bench: $(ECO_APPLIED)
	@mkdir -p $(ECO_SIGNOFF)
	@status=0; \
	$(call ECO_BENCH,coua_sdi_eco,$(ECO_TOP_CHECKS)); \
	$(call ECO_BENCH,sdi_port_eco,$(ECO_PORT_CHECKS)); \
	echo "eco-bench: exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Partition ECO stage
# ----------------------------------------------------------------------------
-include flow/eco/stage.mk
