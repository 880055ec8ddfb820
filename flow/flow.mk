# -----------------------------------------------------------------------------
# flow.mk  Make targets for both levels
# -----------------------------------------------------------------------------

FXT_FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FXT_ROOT    ?= $(abspath $(dir $(FXT_FLOW_MK))/..)
FLOW_HOME   ?= /opt/orfs/flow
FXT_WORK    ?= $(FXT_ROOT)/build/flow
NUM_CORES   ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and ICG cells must stay usable.
FXT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) \
         FXT_ROOT=$(FXT_ROOT) WORK_HOME=$(FXT_WORK) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FXT_DONT_USE)'

MEMBER  = $(ORFS) DESIGN_CONFIG=$(FXT_ROOT)/flow/fxt_member/config.mk
TOP     = $(ORFS) DESIGN_CONFIG=$(FXT_ROOT)/flow/gimli_fxt/config.mk \
            PRE_DETAIL_ROUTE_TCL=$(FXT_ROOT)/flow/pre_drt.tcl

# ORFS reruns stages on dates. Each run is framed by a check, which keeps the
# stages whose inputs' content is unchanged and drops the rest, and a record
# of what the run built. ORFS is not started at all when every stage up to
# the one asked for is kept, so that a kept stage's files stay byte for byte.
STAMPS = NUM_CORES=$(NUM_CORES) FXT_DONT_USE='$(FXT_DONT_USE)' \
         python3 $(FXT_ROOT)/flow/stamps.py --work $(FXT_WORK)
define orfs_stage
$(STAMPS) check --design $(1) --stage $(2); status=$$?; \
if [ $$status -eq 10 ]; then $(3) $(2); elif [ $$status -ne 0 ]; then exit $$status; fi
endef
MEMBER_STAGE = $(call orfs_stage,fxt_member,$(1),$(MEMBER))
TOP_STAGE    = $(call orfs_stage,gimli_fxt,$(1),$(TOP))
MEMBER_DONE  = $(STAMPS) record --design fxt_member
TOP_DONE     = $(STAMPS) record --design gimli_fxt

# OpenROAD sorts the cells by unit, and KLayout draws them without a display
IMAGE_CELLS = openroad -no_splash -no_init -exit -python $(FXT_ROOT)/flow/image_cells.py
IMAGE       = QT_QPA_PLATFORM=offscreen klayout -z -r $(FXT_ROOT)/flow/image.py

MEMBER_RESULTS = $(FXT_WORK)/results/asap7/fxt_member/base
MEMBER_REPORTS = $(FXT_WORK)/reports/asap7/fxt_member/base
TOP_RESULTS    = $(FXT_WORK)/results/asap7/gimli_fxt/base
TOP_REPORTS    = $(FXT_WORK)/reports/asap7/gimli_fxt/base
VIEWS          = $(FXT_WORK)/abstract

.PHONY: member-synth member-floorplan member-place member-cts member-route member-final
.PHONY: member-abstract member-image
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-image

# =============================================================================
# Partition
# =============================================================================

member-synth:
	$(call MEMBER_STAGE,synth)
	$(MEMBER_DONE) --stage synth

$(FXT_WORK)/outline/fxt_member.mk: $(MEMBER_REPORTS)/synth_stat.txt
	mkdir -p $(dir $@)
	python3 $(FXT_ROOT)/flow/outline.py member --stat $< --out $@

member-floorplan: member-synth
	$(MAKE) -f $(FXT_FLOW_MK) $(FXT_WORK)/outline/fxt_member.mk
	$(call MEMBER_STAGE,floorplan)
	$(MEMBER_DONE) --stage floorplan

member-place: member-floorplan
	$(call MEMBER_STAGE,place)
	$(MEMBER_DONE) --stage place
	$(MAKE) -f $(FXT_FLOW_MK) $(MEMBER_REPORTS)/fxt_placed.txt

$(MEMBER_RESULTS)/3_place.odb:
	$(MAKE) -f $(FXT_FLOW_MK) member-place

$(MEMBER_REPORTS)/fxt_placed.txt: $(MEMBER_RESULTS)/3_place.odb
	$(MEMBER) FXT_ODB=$< RUN_LOG_NAME_STEM=fxt_placed run RUN_SCRIPT=$(FXT_ROOT)/flow/report_placed.tcl

member-cts: member-place
	$(call MEMBER_STAGE,cts)
	$(MEMBER_DONE) --stage cts

member-route: member-cts
	$(call MEMBER_STAGE,route)
	$(MEMBER_DONE) --stage route

member-final: member-route
	$(call MEMBER_STAGE,finish)
	$(MEMBER_DONE) --stage finish

# =============================================================================
# Timing ECO on the routed partition
# =============================================================================

# The ECO runs on a copy of the flow's final database in a variant of its
# own, and its result replaces the final database and GDS, which the views,
# the top and sign-off read. The flow's database is kept beside it, and the
# ECO runs again when that database or the ECO script changes in content.
MEMBER_ECO_RESULTS = $(FXT_WORK)/results/asap7/fxt_member/eco
# Hold target (ps) of both ECOs on scan links, which time as in sign-off but
# for the port budgets' reference register (up to 2.05 ps, r20)
ECO_SCAN_HOLD_MARGIN = 2.1
MEMBER_ECO_INPUTS  = $(FXT_ROOT)/flow/gimli_fxt/eco.tcl $(FXT_ROOT)/flow/repair.tcl \
                     $(FXT_ROOT)/constraints/fxt_member/flow.sdc $(FXT_ROOT)/constraints/fxt_member/common.tcl
MEMBER_FINALS      = odb gds v def spef sdc

.PHONY: member-eco

member-eco: member-final
	mkdir -p $(MEMBER_ECO_RESULTS)
	final=$$(sha256sum < $(MEMBER_RESULTS)/6_final.odb | cut -c1-64); \
	script=$$({ cat $(MEMBER_ECO_INPUTS); echo $(ECO_SCAN_HOLD_MARGIN); } | sha256sum | cut -c1-64); \
	if [ "$$final $$script" = "$$(cat $(MEMBER_ECO_RESULTS)/applied 2>/dev/null)" ]; then exit 0; fi; \
	if [ "$$final" != "$$(cut -d' ' -f1 $(MEMBER_ECO_RESULTS)/applied 2>/dev/null)" ]; then \
	  for kind in $(MEMBER_FINALS); do \
	    cp $(MEMBER_RESULTS)/6_final.$$kind $(MEMBER_ECO_RESULTS)/6_flow.$$kind || exit 1; \
	  done; \
	fi; \
	rm -f $(MEMBER_ECO_RESULTS)/applied $(MEMBER_ECO_RESULTS)/6_1_* $(MEMBER_ECO_RESULTS)/6_final.* && \
	cp $(MEMBER_ECO_RESULTS)/6_flow.odb $(MEMBER_ECO_RESULTS)/6_eco_in.odb && \
	cp $(FXT_ROOT)/constraints/fxt_member/flow.sdc $(MEMBER_ECO_RESULTS)/6_eco_in.sdc && \
	cp $(MEMBER_ECO_RESULTS)/6_flow.spef $(MEMBER_ECO_RESULTS)/6_eco_in.spef && \
	$(MEMBER) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=6_eco FXT_ECO_FRESH_SDC=1 \
	  FXT_ECO_SCAN_HOLD_MARGIN=$(ECO_SCAN_HOLD_MARGIN) \
	  run RUN_SCRIPT=$(FXT_ROOT)/flow/gimli_fxt/eco.tcl && \
	$(MEMBER) FLOW_VARIANT=eco do-6_report do-gds && \
	cp $(MEMBER_ECO_RESULTS)/6_1_fill.sdc $(MEMBER_ECO_RESULTS)/6_final.sdc && \
	for kind in $(MEMBER_FINALS); do \
	  cp $(MEMBER_ECO_RESULTS)/6_final.$$kind $(MEMBER_RESULTS)/6_final.$$kind || exit 1; \
	done && \
	echo "$$(sha256sum < $(MEMBER_RESULTS)/6_final.odb | cut -c1-64) $$script" > $(MEMBER_ECO_RESULTS)/applied

# The views come from the final database once it exists, else from placement
MEMBER_VIEW_ODB = $(firstword $(wildcard $(MEMBER_RESULTS)/6_final.odb) $(MEMBER_RESULTS)/3_place.odb)

# Each timing view is written in a session of its own, because with both
# corners loaded the fast view takes the slow corner's clock to output.
member-abstract: member-place
	$(MAKE) -f $(FXT_FLOW_MK) $(VIEWS)/fxt_member.lef
	if [ -f $(MEMBER_RESULTS)/6_final.odb ]; then $(MAKE) -f $(FXT_FLOW_MK) $(VIEWS)/fxt_member_latency.txt; fi

$(VIEWS)/fxt_member.lef: $(MEMBER_VIEW_ODB)
	mkdir -p $(VIEWS)
	$(MEMBER) FXT_ODB=$< FXT_VIEWS=$(VIEWS) FXT_CORNER=fast \
	  RUN_LOG_NAME_STEM=fxt_abstract_fast run RUN_SCRIPT=$(FXT_ROOT)/flow/abstract.tcl
	$(MEMBER) FXT_ODB=$< FXT_VIEWS=$(VIEWS) FXT_CORNER=typical \
	  RUN_LOG_NAME_STEM=fxt_abstract_typical run RUN_SCRIPT=$(FXT_ROOT)/flow/abstract.tcl
	$(MEMBER) FXT_ODB=$< FXT_VIEWS=$(VIEWS) FXT_CORNER=slow \
	  RUN_LOG_NAME_STEM=fxt_abstract_slow run RUN_SCRIPT=$(FXT_ROOT)/flow/abstract.tcl
	if [ -f $(MEMBER_RESULTS)/6_final.odb ]; then $(MAKE) -f $(FXT_FLOW_MK) $(VIEWS)/fxt_member_latency.txt; fi

# The partition's core_clk latency, which the top's tree adds behind each
# regional gate, is measured on the routed partition alone with its SPEF and
# a 45 ps pin slew, before the top's tree is built
$(VIEWS)/fxt_member_latency.txt: $(MEMBER_RESULTS)/6_final.odb
	rm -rf $(VIEWS)/entry && mkdir -p $(VIEWS)/entry/layout $(VIEWS)/entry/parasitics
	ln -s $(MEMBER_RESULTS)/6_final.v $(VIEWS)/entry/layout/final.v
	for corner in SS FF; do \
	  ln -s $(MEMBER_RESULTS)/6_final.spef $(VIEWS)/entry/parasitics/$$corner.spef; \
	  ENTRY_SCOPE=alone FLAT_MEMBER_OUT=$(VIEWS)/entry FLAT_CORNER=$$corner ENTRY_SLEW=45 FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -exit $(FXT_ROOT)/scripts/clock_entry.tcl > $(VIEWS)/entry/$$corner.log 2>&1 || exit 1; \
	done
	ss=$$(sed -n 's/^fxt_member register count [0-9]* earliest [0-9.]* mean \([0-9.]*\) .*/\1/p' $(VIEWS)/entry/SS.log); \
	ff=$$(sed -n 's/^fxt_member register count [0-9]* earliest [0-9.]* mean \([0-9.]*\) .*/\1/p' $(VIEWS)/entry/FF.log); \
	if [ -z "$$ss" ] || [ -z "$$ff" ]; then echo "no core_clk latency in $(VIEWS)/entry" >&2; exit 1; fi; \
	echo "block     fxt_member   core_clk   $$ss   $$ff" > $@

# The pictures are drawn from the final database once it exists
member-image:
	FXT_ODB=$(MEMBER_VIEW_ODB) FXT_NETLIST=$(MEMBER_RESULTS)/1_2_yosys.v \
	  FXT_BOXES=$(FXT_WORK)/fxt_member_image.json $(IMAGE_CELLS)
	FXT_BOXES=$(FXT_WORK)/fxt_member_image.json FXT_IMAGE=$(FXT_WORK)/fxt_member_layout.png $(IMAGE)

# =============================================================================
# Top
# =============================================================================

top-synth: $(VIEWS)/fxt_member.lef
	$(call TOP_STAGE,synth)
	$(TOP_DONE) --stage synth

$(FXT_WORK)/outline/gimli_fxt.mk: $(TOP_REPORTS)/synth_stat.txt $(VIEWS)/fxt_member.lef
	mkdir -p $(dir $@)
	python3 $(FXT_ROOT)/flow/outline.py top --stat $< --member $(VIEWS)/fxt_member.lef --out $@

top-floorplan: top-synth
	$(MAKE) -f $(FXT_FLOW_MK) $(FXT_WORK)/outline/gimli_fxt.mk
	$(call TOP_STAGE,floorplan)
	$(TOP_DONE) --stage floorplan

top-place: top-floorplan
	$(call TOP_STAGE,place)
	$(TOP_DONE) --stage place
	$(MAKE) -f $(FXT_FLOW_MK) $(TOP_REPORTS)/fxt_placed.txt

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) -f $(FXT_FLOW_MK) top-place

top-cts: top-place
	$(call TOP_STAGE,cts)
	$(TOP_DONE) --stage cts

top-route: top-cts
	$(call TOP_STAGE,route)
	$(TOP_DONE) --stage route

top-final: top-route
	$(call TOP_STAGE,finish)
	$(TOP_DONE) --stage finish

# =============================================================================
# Timing ECO on the routed top
# =============================================================================

# The ECO reads the final database and writes its own variant, whose final
# database and GDS are what sign-off reads. It reruns when the database or
# its script changes in content.
TOP_ECO_RESULTS = $(FXT_WORK)/results/asap7/gimli_fxt/eco
# Hold target (ps) of the top's ECO above the flow's own timing, and the
# setup slack that its hold swaps keep
TOP_ECO_HOLD_MARGIN = 15
TOP_ECO_INPUTS  = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
                  $(FXT_ROOT)/flow/gimli_fxt/eco.tcl $(FXT_ROOT)/flow/repair.tcl $(FXT_ROOT)/constraints/gimli_fxt/flow.sdc \
                  $(FXT_ROOT)/constraints/gimli_fxt/common.tcl

.PHONY: top-eco

top-eco: top-final
	mkdir -p $(TOP_ECO_RESULTS)
	{ cat $(TOP_ECO_INPUTS); echo $(TOP_ECO_HOLD_MARGIN) $(ECO_SCAN_HOLD_MARGIN); } | sha256sum > $(TOP_ECO_RESULTS)/inputs.new
	if ! cmp -s $(TOP_ECO_RESULTS)/inputs.new $(TOP_ECO_RESULTS)/inputs.sha256 \
	    || [ ! -f $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(TOP_ECO_RESULTS)/inputs.sha256 $(TOP_ECO_RESULTS)/6_* && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_in.odb && \
	  cp $(FXT_ROOT)/constraints/gimli_fxt/flow.sdc $(TOP_ECO_RESULTS)/6_eco_in.sdc && \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_in.spef && \
	  $(TOP) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=6_eco FXT_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) FXT_ECO_FRESH_SDC=1 FXT_ECO_MEMBER_INPUT_SLVT=1 \
	    FXT_ECO_SCAN_HOLD_MARGIN=$(ECO_SCAN_HOLD_MARGIN) \
	    run RUN_SCRIPT=$(FXT_ROOT)/flow/gimli_fxt/eco.tcl && \
	  $(TOP) FLOW_VARIANT=eco do-6_report do-gds && \
	  mkdir -p $(FXT_WORK)/reports/asap7/gimli_fxt/eco && \
	  cp $(TOP_REPORTS)/scan_chains.txt $(FXT_WORK)/reports/asap7/gimli_fxt/eco/ && \
	  mv $(TOP_ECO_RESULTS)/inputs.new $(TOP_ECO_RESULTS)/inputs.sha256; \
	else \
	  rm $(TOP_ECO_RESULTS)/inputs.new; \
	fi

$(TOP_REPORTS)/fxt_placed.txt: $(TOP_RESULTS)/3_place.odb
	$(TOP) FXT_ODB=$< RUN_LOG_NAME_STEM=fxt_placed run RUN_SCRIPT=$(FXT_ROOT)/flow/report_placed.tcl

TOP_VIEW_ODB = $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)

top-image:
	FXT_ODB=$(TOP_VIEW_ODB) FXT_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
	  FXT_BOXES=$(FXT_WORK)/gimli_fxt_image.json $(IMAGE_CELLS)
	FXT_BOXES=$(FXT_WORK)/gimli_fxt_image.json FXT_IMAGE=$(FXT_WORK)/gimli_fxt_layout.png $(IMAGE)

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF_DIR        ?= $(FXT_ROOT)/build/handoff
HANDOFF_MEMBER_ODB ?= $(MEMBER_RESULTS)/6_final.odb
HANDOFF_MEMBER_GDS ?= $(dir $(HANDOFF_MEMBER_ODB))6_final.gds
HANDOFF_TOP_ODB    ?= $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_TOP_GDS    ?= $(dir $(HANDOFF_TOP_ODB))6_final.gds

# The sessions' ORFS logs go under the hand-off folder, apart from the flow's
HANDOFF_ORFS   = $(MAKE) -C $(FLOW_HOME) FXT_ROOT=$(FXT_ROOT) NUM_CORES=$(NUM_CORES) \
                   WORK_HOME=$(abspath $(HANDOFF_DIR))/work FXT_HANDOFF=$(abspath $(HANDOFF_DIR)) \
                   RUN_SCRIPT=$(FXT_ROOT)/flow/handoff.tcl
HANDOFF_MEMBER = $(HANDOFF_ORFS) DESIGN_CONFIG=$(FXT_ROOT)/flow/fxt_member/config.mk \
                   FXT_ODB=$(abspath $(HANDOFF_MEMBER_ODB))
HANDOFF_TOP    = $(HANDOFF_ORFS) DESIGN_CONFIG=$(FXT_ROOT)/flow/gimli_fxt/config.mk \
                   FXT_ODB=$(abspath $(HANDOFF_TOP_ODB))

.PHONY: handoff

# A missing final database is built by its level's flow. A present one is
# only read, whatever its date, so the hand-off never reruns a stage.
$(MEMBER_RESULTS)/6_final.odb:
	$(MAKE) -f $(FXT_FLOW_MK) member-final

$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) -f $(FXT_FLOW_MK) top-eco

# The partition goes first, because the top's timing views read its Liberty.
# At each level SS goes first, because it writes the SPEF that the other
# sessions read. Each corner has a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock to output.
handoff: | $(HANDOFF_MEMBER_ODB) $(HANDOFF_TOP_ODB)
	rm -rf $(HANDOFF_DIR)/fxt_member $(HANDOFF_DIR)/gimli_fxt $(HANDOFF_DIR)/work $(HANDOFF_DIR)/MANIFEST.tsv
	mkdir -p $(HANDOFF_DIR)/fxt_member $(HANDOFF_DIR)/gimli_fxt
	cp $(HANDOFF_MEMBER_GDS) $(HANDOFF_DIR)/fxt_member/fxt_member.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gimli_fxt/gimli_fxt.gds

	$(HANDOFF_MEMBER) FXT_STEP=ss    RUN_LOG_NAME_STEM=handoff_ss    run
	$(HANDOFF_MEMBER) FXT_STEP=tt    RUN_LOG_NAME_STEM=handoff_tt    run
	$(HANDOFF_MEMBER) FXT_STEP=ff    RUN_LOG_NAME_STEM=handoff_ff    run
	$(HANDOFF_MEMBER) FXT_STEP=func  RUN_LOG_NAME_STEM=handoff_func  run
	$(HANDOFF_MEMBER) FXT_STEP=shift RUN_LOG_NAME_STEM=handoff_shift run

	$(HANDOFF_TOP) FXT_STEP=ss    RUN_LOG_NAME_STEM=handoff_ss    run
	$(HANDOFF_TOP) FXT_STEP=tt    RUN_LOG_NAME_STEM=handoff_tt    run
	$(HANDOFF_TOP) FXT_STEP=ff    RUN_LOG_NAME_STEM=handoff_ff    run
	$(HANDOFF_TOP) FXT_STEP=func  RUN_LOG_NAME_STEM=handoff_func  run
	$(HANDOFF_TOP) FXT_STEP=shift RUN_LOG_NAME_STEM=handoff_shift run

	python3 $(FXT_ROOT)/scripts/handoff_manifest.py --out $(HANDOFF_DIR) \
	  --member-odb $(HANDOFF_MEMBER_ODB) --member-gds $(HANDOFF_MEMBER_GDS) \
	  --top-odb $(HANDOFF_TOP_ODB) --top-gds $(HANDOFF_TOP_GDS)
