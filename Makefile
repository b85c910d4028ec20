# ============================================================================
# Makefile : Aoraki-AWB build, from RTL to GDS and hand-off views
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
BUILD      ?= $(CURDIR)/build
PYTHON_EXE ?= python3
export TMPDIR = /tmp
# Placement of the table read at the top (flow/awb_top/gain_region.tcl):
# 3 moves the acknowledge beside the read data's gating (table_ack.tcl);
# 1 and 2 are the earlier trials of table_read.tcl; 0 leaves it to the
# placer.
AWB_TABLE_READ ?= 3
export AWB_TABLE_READ
# Tree buffers at the top placed again after the tree is built
# (flow/awb_top/clock_branch.tcl): 1 moves each buffer whose wire exceeds
# the least that a legal spot gives by more than AWB_CLOCK_BRANCH_DETOUR
# um; 2 places every branch buffer again for the least wire, keeping the
# topology, the leaves and the trees whose root matches
# AWB_CLOCK_BRANCH_KEEP (none places cfg_clk's tree again too); 0 keeps
# the tree builder's places. Default 2:
# the tree builder leaves the register tree's buffers at the partitions'
# north and south edges, so the table read's branch runs the partitions'
# length (eighth-pass record, section 8); in trial d the round's SS
# session read -117.7 ps against release 1.1's -207.8 ps. Default KEEP
# none: trial f2 of the ninth-pass record (section 4) placed cfg_clk's tree
# again with the two balances below. AWB_CLOCK_BRANCH_CHANNEL um: channels
# between blocks narrower than this hold no tree buffer (release 1.2's
# largest VSS drop sat on a BUFx8 in the 10 um channel between u_stats2
# and u_stats3); 0 turns it off. In trial h of the tenth-pass record the
# round's SS session read -70.3 ps with 12 um against trial f2's -133.7 ps.
AWB_CLOCK_BRANCH ?= 2
AWB_CLOCK_BRANCH_DETOUR ?= 20
AWB_CLOCK_BRANCH_KEEP ?= none
AWB_CLOCK_BRANCH_CHANNEL ?= 12
export AWB_CLOCK_BRANCH AWB_CLOCK_BRANCH_DETOUR AWB_CLOCK_BRANCH_KEEP AWB_CLOCK_BRANCH_CHANNEL
# Registers brought to core_clk's mean arrival with the port registers
# after the tree (flow/awb_top/port_balance.tcl), as glob patterns of
# instance names. Default: the table read's launch registers, clocked up
# to 197 ps after s_axil_rdata's registers in release 1.1 (eighth-pass
# record, section 8); in trial d the read's worst path at the global
# route went from -206.3 to -59.4 ps.
AWB_BALANCE_LAUNCH ?= u_search.tbl_ack* u_search.tbl_rdata*
export AWB_BALANCE_LAUNCH
# Early subtrees of core_clk's trees delayed to the registers' median
# clock arrival after the tree (flow/awb_top/tree_balance.tcl): 1 on, 0
# off. With AWB_CLOCK_BRANCH_KEEP=none and AWB_BALANCE_CFG=1 (trial f2 of
# the ninth-pass record, section 4) setup at SS after the round read, in a
# probe on the round's parasitics,
# -133.7 ps with TNS -2.19 ns against release 1.2's -140.1 ps and -8.51 ns
# at sign-off, and the round's FF sessions read hold +2.1 ps against
# -26.0 ps; on by default from release 1.3.
AWB_TREE_BALANCE ?= 1
export AWB_TREE_BALANCE
# cfg_clk's AXI4-Lite port registers brought to core_clk's mean with the
# port registers (flow/awb_top/port_balance.tcl): 1 on, 0 off.
AWB_BALANCE_CFG ?= 1
export AWB_BALANCE_CFG
# Clock delay at the capture registers of paths that still fail setup at
# SS in the last-violation round (flow/awb_top/capture_delay.tcl): 1 on,
# 0 off. On since trial k of the twelfth pass (record section 7), whose
# sign-off read setup at SS -71.7 to -45.4 ps on release 1.3's route.
AWB_CAPTURE_DELAY ?= 1
export AWB_CAPTURE_DELAY
# Slew target of the round's driver sizing on the extracted parasitics at SS
# (flow/awb_top/slew_size.tcl), in ps under Liberty's 320 ps; 0 leaves the
# step out. 280 since trial n of the thirteenth pass (record section 5),
# whose sign-off read 333.9 ps at wire13758/A where its round, at 300,
# had read 299.7 ps on the net's driver.
AWB_SLEW_TARGET ?= 280
export AWB_SLEW_TARGET
# Extra hold lead of the scan inputs in the round's func sessions
# (flow/awb_top/eco.tcl), in ps, for the flat run's earlier port reference;
# 0 leaves it out.
AWB_SCAN_IN_HOLD_EXTRA ?= 55
export AWB_SCAN_IN_HOLD_EXTRA
# Target spread of the AXI4-Lite port registers' late clock arrivals at SS
# in the round (flow/awb_top/axil_balance.tcl), in ps under the level
# check's 27 ps; 0 leaves the step out.
AWB_AXIL_SPREAD ?= 0
export AWB_AXIL_SPREAD
# Stage delay at SS (ps) over which the round's func session at SS puts a
# repeater on the stages of failing setup paths (flow/awb_top/slew_size.tcl,
# setup_repeaters); 0 leaves the step out. Off by default: on trial m of the
# twelfth pass (record section 8, 60 ps) the worst setup at SS improved
# from -45.4 to -38.5 ps but the failing endpoints went from 6 to 20.
AWB_SETUP_REPEATER_STAGE ?= 0
export AWB_SETUP_REPEATER_STAGE
# Clock drivers of late port registers sized up in the round's func session
# at SS (flow/awb_top/port_advance.tcl): core_clk's port registers to 12 ps
# inside sign-off's 44.4 ps from the mean, the AXI4-Lite ones to a spread
# 4 ps inside the level check's 27 ps; 1 on, 0 off. On since trial n of the
# thirteenth pass (record section 5).
AWB_PORT_ADVANCE ?= 1
export AWB_PORT_ADVANCE
# Repeater chains on near-failing setup paths that wander far from the
# straight line between their ends, rebuilt on it in the round's func
# session at SS (flow/awb_top/detour.tcl): 1 on, 0 off. On since trial n
# of the thirteenth pass (record section 5), whose sign-off read setup at
# SS -45.4 to -10.1 ps on release 1.3's route.
AWB_DETOUR ?= 1
export AWB_DETOUR
# The peak search's last stage moved beside its score registers on the
# routed database, ahead of the round (flow/awb_top/peak_gather.tcl): 1 on,
# 0 off. AWB_GATHER_STAGE um is the longest wire from a driver to its loads
# that the move leaves without repeaters. Release 1.8's placement split the
# unit between the north and the south-east of the die, and sign-off read
# setup -102.1 ps at SS from peak_bin[0] to peak_score[10] (record section 3).
# Off by default: at bb28e64 the session ran and its detailed route ended
# with no violation, but the round's func core session read -181.0 ps at SS
# after its repair (against -167.9 ps without the session) and then stopped
# on DRT-1231 (run record "Aoraki-AWB release 1.9", section 5).
AWB_PEAK_GATHER ?= 0
AWB_GATHER_STAGE ?= 75
# Clock nets with far loads in the same session: matched, all or none
# (peak_gather.tcl).
AWB_GATHER_CLOCK ?= matched
export AWB_PEAK_GATHER AWB_GATHER_STAGE AWB_GATHER_CLOCK

.DEFAULT_GOAL := all

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include flow/awb_stats/files.mk
include flow/awb_top/files.mk

# ----------------------------------------------------------------------------
# Cells kept away from the mapper and the resizer
# ----------------------------------------------------------------------------
# The platform's own list is overwritten here, because it can only be
# replaced from the command line. DFFHQx4 has no scan twin, and scan flops
# are barred from synthesis only, so the resizer may size the swapped ones.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH  := $(DONT_USE_COMMON) SDF*
DONT_USE_PNR    := $(DONT_USE_COMMON)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
WORK_stats    := $(BUILD)/awb_stats
WORK_top      := $(BUILD)/awb_top
DESIGN_stats  := awb_stats
DESIGN_top    := awb_top
RESULTS_stats := $(WORK_stats)/results/asap7/awb_stats/base
RESULTS_top   := $(WORK_top)/results/asap7/awb_top/base
REPORTS_stats := $(WORK_stats)/reports/asap7/awb_stats/base
REPORTS_top   := $(WORK_top)/reports/asap7/awb_top/base
RTL_stats     := $(STATS_RTL)
RTL_top       := $(TOP_RTL)
SDC_stats     := $(STATS_SDC)
SDC_top       := $(TOP_SDC)
ABSTRACT      := $(WORK_stats)/abstract
VIEWS         := $(WORK_stats)/views

# The top is built on the routed partition's views. The placed partition's
# abstract lets it start early (PARTITION_VIEWS=$(ABSTRACT)), with ideal
# clocks inside the partitions.
PARTITION_VIEWS ?= $(VIEWS)

# The flow's own stage targets must run one after the other, so its make
# is kept serial even when this one runs with -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) PROJECT_HOME=$(CURDIR) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN_$(1))/config.mk WORK_HOME=$(WORK_$(1)) \
  AWB_STATS_ABSTRACT=$(PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the sha256 of its inputs changes, never on dates. The
# .sha file is rewritten only when the sum differs, so make sees a new date
# on it exactly then. The .done file holds the sum that the stage last ran
# with.
stamp = $(WORK_$(1))/stamp/$(2)

# The stamp hashes the files' contents alone, in the listed order, with the
# stage's settings: with their paths hashed too, a checkout in another folder
# ran every stage again on unchanged files. A listed file that is missing
# stops make.
define content_stamp
$(call stamp,$(1),$(2)).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(4) > $$@.list
	@{ cut -d' ' -f1 $$@.list ; echo "$(5)" ; } | sha256sum | cut -d' ' -f1 > $$@.new
	@rm $$@.list
	@if cmp -s $$@.new $$@ ; then rm $$@.new ; else mv $$@.new $$@ ; fi
endef

FLOW_COMMON_FILES := flow/common/config.mk flow/common/wire_rc.tcl
LEVEL_FILES = flow/$(DESIGN_$(1))/config.mk flow/$(DESIGN_$(1))/files.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top is synthesized with the partition as a black box and linked to
# the partition's abstract at the floorplan.
define synth_stage
$(eval $(call content_stamp,$(1),synth,,$(RTL_$(1)) $(SDC_$(1)) $(FLOW_COMMON_FILES) $(call LEVEL_FILES,$(1)) $(wildcard flow/$(DESIGN_$(1))/synth_*.tcl),$(DONT_USE_SYNTH)))
$(call stamp,$(1),synth).done: $(call stamp,$(1),synth).sha
	rm -f $(RESULTS_$(1))/clock_period.txt
	$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_SYNTH)' AWB_STAGE=synth do-yosys-canonicalize do-yosys
	cp $(RESULTS_$(1))/1_2_yosys.v $(WORK_$(1))/synth.v
	$(PYTHON_EXE) scripts/cell_count.py $(REPORTS_$(1))/synth_stat.txt | tee $(WORK_$(1))/synth_cells.txt
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_FILES = flow/common/scan_swap.tcl \
  $(wildcard flow/$(DESIGN_$(1))/outline.tcl flow/$(DESIGN_$(1))/pins.tcl \
    flow/$(DESIGN_$(1))/macros.tcl flow/$(DESIGN_$(1))/channels.tcl flow/$(DESIGN_$(1))/pdn.tcl)

define floorplan_stage
$(eval $(call content_stamp,$(1),floorplan,$(call stamp,$(1),synth).done $(2),$(FLOW_COMMON_FILES) $(call LEVEL_FILES,$(1)) $(FLOORPLAN_FILES) $(SDC_$(1)) $(WORK_$(1))/synth.v $(3) $(call stamp,$(1),synth).done,$(DONT_USE_PNR)))
$(call stamp,$(1),floorplan).done: $(call stamp,$(1),floorplan).sha
	$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' do-1_synth do-floorplan
	cp $(RESULTS_$(1))/2_floorplan.odb $(WORK_$(1))/floorplan.odb
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_FILES = flow/common/place_repair.tcl flow/common/scan_stitch.tcl $(wildcard flow/$(DESIGN_$(1))/gain_region.tcl flow/$(DESIGN_$(1))/gain_branch.tcl) \
  $(if $(filter 1 2,$(AWB_TABLE_READ)),$(wildcard flow/$(DESIGN_$(1))/table_read.tcl)) \
  $(if $(filter 3,$(AWB_TABLE_READ)),$(wildcard flow/$(DESIGN_$(1))/table_ack.tcl))

define place_stage
$(eval $(call content_stamp,$(1),place,$(call stamp,$(1),floorplan).done,$(FLOW_COMMON_FILES) $(call LEVEL_FILES,$(1)) $(PLACE_FILES) $(call stamp,$(1),floorplan).done,$(DONT_USE_PNR)))
$(call stamp,$(1),place).done: $(call stamp,$(1),place).sha
	$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' do-place
	cp $(RESULTS_$(1))/3_place.odb $(WORK_$(1))/placed.odb
	cp $$< $$@

$(eval $(call content_stamp,$(1),check,$(call stamp,$(1),place).done,flow/common/check_place.tcl $(call stamp,$(1),place).done,))
$(call stamp,$(1),check).done: $(call stamp,$(1),check).sha
	$(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_7_check_place CHECK_REPORT=$(WORK_$(1))/place_summary.txt run
	cp $$< $$@
endef

$(eval $(call synth_stage,stats))
$(eval $(call synth_stage,top))
$(eval $(call floorplan_stage,stats))
$(eval $(call floorplan_stage,top,$(PARTITION_VIEWS)/done,$(foreach view,awb_stats.lef awb_stats_slow.lib awb_stats_fast.lib,$(PARTITION_VIEWS)/$(view))))
$(eval $(call place_stage,stats))
$(eval $(call place_stage,top))

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# These stages read their settings from backend.mk, which includes the
# level's config.mk, so a backend change never reruns placement.
orfs_backend = $(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN_$(1))/backend.mk DONT_USE_CELLS='$(DONT_USE_PNR)'
BACKEND_FILES = flow/common/backend.mk flow/$(DESIGN_$(1))/backend.mk
CLOCK_FILES = flow/common/clock_detach.tcl flow/common/clock_attach.tcl flow/$(DESIGN_$(1))/clock.tcl \
  $(wildcard flow/$(DESIGN_$(1))/clock_pre.tcl flow/$(DESIGN_$(1))/clock_branch.tcl flow/$(DESIGN_$(1))/hold.tcl flow/$(DESIGN_$(1))/setup_guard.tcl \
    flow/$(DESIGN_$(1))/port_balance.tcl flow/$(DESIGN_$(1))/tree_balance.tcl flow/$(DESIGN_$(1))/sram_clock.tcl) \
  $(wildcard constraints/$(DESIGN_$(1))/*.sdc)

# Hold repair of a level that has a hold script, one corner and mode a
# session, slow corner first: $(2) is the database, $(3) the log prefix and
# $(4) the parasitics (placement after the tree, global_routing after the
# global route). A report session at SS follows the fast functional one
# and closes the stage.
HOLD_SESSIONS := slow:func:repair slow:shift:repair both:func:repair fast:func:repair slow:func:report:1 \
  fast:shift:repair slow:func:report:2
hold_stage = $(if $(wildcard flow/$(DESIGN_$(1))/hold.tcl),$(foreach session,$(HOLD_SESSIONS), \
  $(call orfs_backend,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN_$(1))/hold.tcl \
    RUN_LOG_NAME_STEM=$(3)_$(subst :,_,$(session)) HOLD_DB=$(RESULTS_$(1))/$(2) HOLD_PARASITICS=$(4) \
    HOLD_CORNER=$(word 1,$(subst :, ,$(session))) HOLD_MODE=$(word 2,$(subst :, ,$(session))) \
    HOLD_ACTION=$(word 3,$(subst :, ,$(session))) run &&) true)

# Port registers of a level that has a balance script are brought to the
# clock's mean arrival at SS after the tree, before the hold stage, and
# measured again at FF.
balance_stage = $(if $(wildcard flow/$(DESIGN_$(1))/port_balance.tcl),$(foreach session,slow:repair fast:report, \
  $(call orfs_backend,$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN_$(1))/port_balance.tcl \
    RUN_LOG_NAME_STEM=4_2_balance_$(subst :,_,$(session)) BALANCE_DB=$(RESULTS_$(1))/$(2) \
    BALANCE_CORNER=$(word 1,$(subst :, ,$(session))) BALANCE_ACTION=$(word 2,$(subst :, ,$(session))) run &&)) true

define backend_stages
$(eval $(call content_stamp,$(1),cts,$(call stamp,$(1),place).done,$(call BACKEND_FILES,$(1)) $(call CLOCK_FILES,$(1)) $(call stamp,$(1),place).done,$(DONT_USE_PNR)$(if $(filter top,$(1)), branch $(AWB_CLOCK_BRANCH) $(AWB_CLOCK_BRANCH_DETOUR) $(AWB_CLOCK_BRANCH_KEEP) $(AWB_CLOCK_BRANCH_CHANNEL) launch $(AWB_BALANCE_LAUNCH) tree $(AWB_TREE_BALANCE) cfg $(AWB_BALANCE_CFG))))
$(call stamp,$(1),cts).done: $(call stamp,$(1),cts).sha
	$(call orfs_backend,$(1)) do-cts
	$(call balance_stage,$(1),4_cts.odb)
	$(call hold_stage,$(1),4_cts.odb,4_2_hold,placement)
	cp $(RESULTS_$(1))/4_cts.odb $(WORK_$(1))/cts.odb
	cp $$< $$@

$(eval $(call content_stamp,$(1),grt,$(call stamp,$(1),cts).done,$(call stamp,$(1),cts).done $(wildcard flow/$(DESIGN_$(1))/route_pre.tcl flow/$(DESIGN_$(1))/hold.tcl flow/$(DESIGN_$(1))/setup_guard.tcl flow/$(DESIGN_$(1))/fastroute.tcl),))
$(call stamp,$(1),grt).done: $(call stamp,$(1),grt).sha
	$(call orfs_backend,$(1)) do-5_1_grt
	$(call hold_stage,$(1),5_1_grt.odb,5_1_hold,global_routing)
	cp $(RESULTS_$(1))/5_1_grt.odb $(WORK_$(1))/grt.odb
	cp $$< $$@

$(eval $(call content_stamp,$(1),route,$(call stamp,$(1),grt).done,$(call stamp,$(1),grt).done,))
$(call stamp,$(1),route).done: $(call stamp,$(1),route).sha
	$(call orfs_backend,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS_$(1))/5_route.odb $(WORK_$(1))/routed.odb
	cp $$< $$@

$(eval $(call content_stamp,$(1),final,$(call stamp,$(1),$(ROUTED_STAGE_$(1))).done,$(call stamp,$(1),$(ROUTED_STAGE_$(1))).done,))
$(call stamp,$(1),final).done: $(call stamp,$(1),final).sha
	$(call orfs_backend,$(1)) do-finish do-gds
	cp $(RESULTS_$(1))/6_final.odb $(WORK_$(1))/final.odb
	cp $(RESULTS_$(1))/6_final.gds $(WORK_$(1))/final.gds
	cp $$< $$@
endef

# Last-violation round of the top
# The routed top is extracted and repaired one mode a session (eco.tcl):
# first with both corners loaded (core scope), then at SS and at FF alone,
# one corner a session, for the hold of the ports and the crossings between
# core_clk and cfg_clk (edge scope; on run H's layout sign-off found these
# worse at SS than at FF). A session with no violation leaves the database
# as it is; one
# with a repair routes the touched nets again. The round starts from the
# routed database that the route stage kept, so it repeats when only
# eco.tcl changes. Each session runs twice, once to extract and once to
# repair on the SPEF, since extraction and detailed routing must not share
# a session (runs/awb_top_third_pass.rst, section 6).
ECO_SESSIONS := func:core func:edge:slow func:edge:fast shift:core shift:edge:slow shift:edge:fast
ROUTED_STAGE_stats := route
ROUTED_STAGE_top   := eco

$(eval $(call content_stamp,top,eco,$(call stamp,top,route).done,$(call stamp,top,route).done flow/awb_top/eco.tcl flow/awb_top/setup_guard.tcl flow/awb_top/capture_delay.tcl flow/awb_top/slew_size.tcl flow/awb_top/axil_balance.tcl flow/awb_top/port_advance.tcl flow/awb_top/detour.tcl flow/awb_top/guides.tcl flow/awb_top/peak_gather.tcl,$(ECO_SESSIONS) gather $(AWB_PEAK_GATHER) $(AWB_GATHER_STAGE) $(AWB_GATHER_CLOCK) capture $(AWB_CAPTURE_DELAY) slew $(AWB_SLEW_TARGET) scan_in $(AWB_SCAN_IN_HOLD_EXTRA) axil $(AWB_AXIL_SPREAD) repeat $(AWB_SETUP_REPEATER_STAGE) advance $(AWB_PORT_ADVANCE) detour $(AWB_DETOUR)))
$(call stamp,top,eco).done: $(call stamp,top,eco).sha
	cp $(WORK_top)/routed.odb $(RESULTS_top)/5_route.odb
	$(if $(filter 1,$(AWB_PEAK_GATHER)),$(call orfs_backend,top) RUN_SCRIPT=$(CURDIR)/flow/awb_top/peak_gather.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_gather ECO_DB=$(RESULTS_top)/5_route.odb run)
	$(foreach session,$(ECO_SESSIONS),$(foreach step,extract repair,$(call orfs_backend,top) \
	  RUN_SCRIPT=$(CURDIR)/flow/awb_top/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_$(subst :,_,$(session))_$(step) ECO_DB=$(RESULTS_top)/5_route.odb \
	  ECO_MODE=$(word 1,$(subst :, ,$(session))) ECO_SCOPE=$(word 2,$(subst :, ,$(session))) \
	  ECO_CORNER=$(word 3,$(subst :, ,$(session))) \
	  ECO_STEP=$(step) run && )) true
	cp $(RESULTS_top)/5_route.odb $(WORK_top)/eco.odb
	cp $< $@

.PHONY: eco-top
eco-top: $(call stamp,top,eco).done

# Last-violation round of the partition
# The routed partition is repaired once more from its extracted parasitics
# only if a violation remains; otherwise the database is written unchanged.
$(WORK_stats)/eco.odb: $(call stamp,stats,final).done flow/awb_stats/eco.tcl
	$(call orfs_backend,stats) RUN_SCRIPT=$(CURDIR)/flow/awb_stats/eco.tcl RUN_LOG_NAME_STEM=6_7_eco \
	  ECO_INPUT_DB=$(RESULTS_stats)/6_final.odb ECO_SPEF=$(RESULTS_stats)/6_final.spef ECO_OUTPUT_DB=$@ run

.PHONY: eco-stats
eco-stats: $(WORK_stats)/eco.odb

$(eval $(call backend_stages,stats))
$(eval $(call backend_stages,top))

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# One session per corner, because a view written with several corners
# loaded takes the slow clock-to-output at every corner.
ABSTRACT_CORNERS := slow typical fast

$(ABSTRACT)/done: $(call stamp,stats,place).done flow/common/abstract.tcl
	mkdir -p $(ABSTRACT)
	for corner in $(ABSTRACT_CORNERS) ; do \
	  $(call orfs,stats) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=3_8_abstract_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT) run || exit 1 ; \
	done
	cd $(ABSTRACT) && sha256sum awb_stats.lef $(foreach corner,$(ABSTRACT_CORNERS),awb_stats_$(corner).lib) > $@

# Routed views
# The same script writes the views of the routed partition from its
# extracted parasitics.
$(VIEWS)/done: $(call stamp,stats,final).done flow/common/abstract.tcl
	mkdir -p $(VIEWS)
	for corner in $(ABSTRACT_CORNERS) ; do \
	  $(call orfs,stats) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=6_8_views_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(VIEWS) \
	    ABSTRACT_DB=$(RESULTS_stats)/6_final.odb ABSTRACT_SPEF=$(RESULTS_stats)/6_final.spef run || exit 1 ; \
	done
	cd $(VIEWS) && sha256sum awb_stats.lef $(foreach corner,$(ABSTRACT_CORNERS),awb_stats_$(corner).lib) > $@

.PHONY: views-stats
views-stats: $(VIEWS)/done

# ----------------------------------------------------------------------------
# Macro power views
# ----------------------------------------------------------------------------
# The kit's macro Liberty carries clock-pin energy that would count each
# macro several times over its stated power, so the power views are copies
# without internal power.
MACRO_VIEWS := $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(BUILD)/macros/$(macro).lib)

$(BUILD)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_internal_power.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/strip_internal_power.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# The partition session writes its own power, which the top session counts
# at each partition instance.
IR_DB_stats ?= $(WORK_stats)/placed.odb
IR_DB_top   ?= $(WORK_top)/placed.odb

$(WORK_stats)/ir/power.txt: $(call stamp,stats,place).done flow/common/ir_estimate.tcl $(MACRO_VIEWS)
	$(call orfs,stats) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/flow/common/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_10_power_estimate IR_DIR=$(@D) IR_DB=$(IR_DB_stats) MACRO_VIEW_DIR=$(BUILD)/macros run

.PHONY: ir-estimate-top
ir-estimate-top: $(WORK_stats)/ir/power.txt $(call stamp,top,place).done $(PARTITION_VIEWS)/done
	$(call orfs,top) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/flow/common/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_10_ir_estimate IR_DIR=$(WORK_top)/ir IR_DB=$(IR_DB_top) MACRO_VIEW_DIR=$(BUILD)/macros \
	  AWB_STATS_POWER=$(WORK_stats)/ir/power.txt run

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
.PHONY: all
all: place-stats place-top

.PHONY: synth-stats floorplan-stats place-stats synth-top floorplan-top place-top abstract-stats
.PHONY: cts-stats grt-stats route-stats final-stats cts-top grt-top route-top final-top
synth-stats:     $(call stamp,stats,synth).done
floorplan-stats: $(call stamp,stats,floorplan).done
place-stats:     $(call stamp,stats,check).done
abstract-stats:  $(ABSTRACT)/done
synth-top:       $(call stamp,top,synth).done
floorplan-top:   $(call stamp,top,floorplan).done
place-top:       $(call stamp,top,check).done
cts-stats:       $(call stamp,stats,cts).done
grt-stats:       $(call stamp,stats,grt).done
route-stats:     $(call stamp,stats,route).done
final-stats:     $(call stamp,stats,final).done
cts-top:         $(call stamp,top,cts).done
grt-top:         $(call stamp,top,grt).done
route-top:       $(call stamp,top,route).done
final-top:       $(call stamp,top,final).done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci-place check-floorplan-stats check-floorplan-top print-ci-placed-odb print-top-synth-netlist

ci-place: place-stats

check-floorplan-stats: $(call stamp,stats,place).done
	$(call orfs,stats) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_9_check_floorplan CHECK_DB=$(WORK_stats)/placed.odb run

check-floorplan-top: $(call stamp,top,place).done
	$(call orfs,top) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_9_check_floorplan CHECK_DB=$(WORK_top)/placed.odb run

print-ci-placed-odb:
	@echo $(WORK_stats)/placed.odb

print-top-synth-netlist:
	@echo $(WORK_top)/synth.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff runs the sign-off command on both levels, then the project's
# own scripts on the final netlists, and fails at the end if any step failed.
SIGNOFF_OUT   := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record makes the sign-off steps write runs/signoff.csv.
SIGNOFF_FLAGS ?=
FINAL_stats   := $(RESULTS_stats)/6_final.v
FINAL_top     := $(RESULTS_top)/6_final.v
SIGNOFF_STEPS := signoff-stats signoff-top flat-timing chain-lists scan-sim reset-xsim tap-sim mbist-sim tap-list \
                 level-checks scan-in-isolation

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@failed="" ; \
	for step in $(SIGNOFF_STEPS) ; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step" ; \
	done ; \
	echo "make signoff, failed steps:$${failed:- none}" ; \
	[ -z "$$failed" ]

signoff-stats: final-stats macro-views
	signoff run signoff/awb_stats.toml -D build=$(BUILD) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/awb_stats

signoff-top: final-top views-stats macro-views
	signoff run signoff/awb_top.toml -D build=$(BUILD) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/awb_top

# Flat timing reads the layouts and parasitics that sign-off extracted.
flat-timing:
	scripts/flat_timing.sh --summary $(BUILD)/flat_timing/summary.txt $(SIGNOFF_OUT)/awb_stats $(SIGNOFF_OUT)/awb_top

# The chain lists are hand-off files, traced from the final netlists. Paths
# are given relative to the checkout, as they appear in the lists' headers.
relative = $(patsubst $(CURDIR)/%,%,$(1))

chain-lists: handoff/scan_chains_awb_stats.txt handoff/scan_chains_awb_top.txt

handoff/scan_chains_awb_stats.txt: $(call stamp,stats,final).done scripts/scan_chains.py
	$(PYTHON_EXE) scripts/scan_chains.py awb_stats $(call relative,$(FINAL_stats)) > $@

handoff/scan_chains_awb_top.txt: $(call stamp,top,final).done $(call stamp,stats,final).done scripts/scan_chains.py
	$(PYTHON_EXE) scripts/scan_chains.py awb_top $(call relative,$(FINAL_top)) --partition $(call relative,$(FINAL_stats)) > $@

scan-sim: chain-lists
	SCAN_SIM_DIR=$(BUILD)/scan_sim/awb_stats scripts/scan_shift_sim.sh awb_stats $(FINAL_stats)
	SCAN_SIM_DIR=$(BUILD)/scan_sim/awb_top scripts/scan_shift_sim.sh awb_top $(FINAL_top) $(FINAL_stats)

reset-xsim: final-stats final-top
	XSIM_DIR=$(BUILD)/xsim/awb_stats scripts/reset_xsim.sh awb_stats $(FINAL_stats)
	XSIM_DIR=$(BUILD)/xsim/awb_top scripts/reset_xsim.sh awb_top $(FINAL_top) $(FINAL_stats)

# The TAP and MBIST simulations write their measured figures only when they
# pass, and the TAP instruction list is made from those figures. The list is
# written beside its target first, so a failed step leaves the old one.
TAP_SIM   := $(BUILD)/tap_sim
MBIST_SIM := $(BUILD)/mbist_sim

tap-sim: final-stats final-top
	TAP_SIM_DIR=$(TAP_SIM) scripts/tap_sim.sh $(FINAL_top) $(FINAL_stats)

mbist-sim: final-stats final-top
	MBIST_SIM_DIR=$(MBIST_SIM) scripts/mbist_sim.sh $(FINAL_top) $(FINAL_stats)

# The same bench on the RTL, which needs nothing built
.PHONY: mbist-sim-rtl
mbist-sim-rtl:
	MBIST_SIM_DIR=$(BUILD)/mbist_sim_rtl scripts/mbist_sim.sh --rtl

# The top testbench on the RTL from random power-up states
.PHONY: random-start
random-start:
	RANDOM_START_DIR=$(BUILD)/random_start RANDOM_START_JOBS=$(NUM_CORES) scripts/random_start_sim.sh

tap-list: final-stats final-top
	$(PYTHON_EXE) scripts/tap_list.py $(call relative,$(FINAL_top)) --partition $(call relative,$(FINAL_stats)) \
	  --tap $(call relative,$(TAP_SIM)/tap_measured.txt) --mbist $(call relative,$(MBIST_SIM)/mbist_measured.txt) \
	  > handoff/tap_instructions_awb_top.txt.new
	mv handoff/tap_instructions_awb_top.txt.new handoff/tap_instructions_awb_top.txt

# The functional modes cut the paths into the partition scan_in pins and
# the setup checks of the scan flops' SI pins, which hold only if every
# scan flop's SE comes from scan_en and a partition reads scan_in only
# through such flops.
scan-in-isolation: final-stats final-top
	$(call orfs,stats) RUN_SCRIPT=$(CURDIR)/scripts/scan_in_isolation.tcl RUN_LOG_NAME_STEM=6_9_scan_in_isolation \
	  SCAN_DB=$(WORK_stats)/final.odb SCAN_PORTS=1 run
	$(call orfs,top) RUN_SCRIPT=$(CURDIR)/scripts/scan_in_isolation.tcl RUN_LOG_NAME_STEM=6_9_scan_in_isolation \
	  SCAN_DB=$(WORK_top)/final.odb SCAN_PORTS=0 run

# Utilization, SLVT share, chain balance and port-register clocks, one
# corner a session, on the parasitics that sign-off extracted.
level_check = status=0 ; for pair in slow:SS fast:FF ; do \
	  $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/scripts/check_level.tcl \
	    RUN_LOG_NAME_STEM=6_9_check_level_$${pair%:*} CHECK_DB=$(WORK_$(1))/final.odb CHECK_CORNER=$${pair%:*} \
	    CHECK_SPEF=$(SIGNOFF_OUT)/$(DESIGN_$(1))/parasitics/$${pair\#*:}.spef \
	    CHECK_CHAIN_LIST=$(CURDIR)/handoff/scan_chains_$(DESIGN_$(1)).txt $(2) run || status=1 ; \
	done ; exit $$status

level-checks: chain-lists
	$(call level_check,stats,)
	$(call level_check,top,CHECK_PARTITION_DB=$(WORK_stats)/final.odb CHECK_PARTITION_SCAN_REPORT=$(REPORTS_stats)/scan_stitch.rpt)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's views are written from its final database and from the
# parasitics that sign-off extracted from it, so that the SoC times the
# block as sign-off did. One OpenROAD session a corner writes the timing
# model (the slow one also the abstract and netlists), and one a mode at
# SS writes the constraints. The top's models are built on the partition's
# hand-off models of the same corner.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES   := func shift mbist

handoff_views = \
	rm -rf $(HANDOFF)/$(DESIGN_$(1)) && mkdir -p $(HANDOFF)/$(DESIGN_$(1)) && \
	for pair in $(HANDOFF_CORNERS) ; do \
	  corner=$${pair%:*} ; label=$${pair\#*:} ; \
	  $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=6_10_handoff_$$label HANDOFF_DIR=$(HANDOFF)/$(DESIGN_$(1)) \
	    HANDOFF_DB=$(WORK_$(1))/final.odb HANDOFF_CORNER=$$corner HANDOFF_LABEL=$$label \
	    HANDOFF_SPEF=$(SIGNOFF_OUT)/$(DESIGN_$(1))/parasitics/$$label.spef $(2) run || exit 1 ; \
	  cp $(SIGNOFF_OUT)/$(DESIGN_$(1))/parasitics/$$label.spef $(HANDOFF)/$(DESIGN_$(1))/$(DESIGN_$(1))_$$label.spef || exit 1 ; \
	done && \
	corner=slow ; label=SS ; \
	for mode in $(HANDOFF_MODES) ; do \
	  $(call orfs,$(1)) DONT_USE_CELLS='$(DONT_USE_PNR)' RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=6_10_handoff_$$mode HANDOFF_DIR=$(HANDOFF)/$(DESIGN_$(1)) \
	    HANDOFF_DB=$(WORK_$(1))/final.odb HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(DESIGN_$(1))/$$mode.sdc \
	    HANDOFF_SPEF=$(SIGNOFF_OUT)/$(DESIGN_$(1))/parasitics/$$label.spef $(2) run || exit 1 ; \
	done && \
	cp $(WORK_$(1))/final.gds $(HANDOFF)/$(DESIGN_$(1))/$(DESIGN_$(1)).gds && \
	cd $(HANDOFF)/$(DESIGN_$(1)) && sha256sum $(DESIGN_$(1))* > done.new && mv done.new done

# The views are written again on every call, in about four minutes. A
# sign-off SPEF of another layout leaves pins without parasitics, which
# stops the session (handoff_views.tcl).
.PHONY: handoff handoff-views handoff-stats handoff-top
handoff: final-stats final-top
	$(MAKE) --no-print-directory handoff-views

handoff-stats:
	$(call handoff_views,stats,)

handoff-top: handoff-stats
	$(call handoff_views,top,HANDOFF_PARTITION_LIB=$(HANDOFF)/awb_stats/awb_stats_$$label.lib)

handoff-views: handoff-top

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
.PHONY: images
images: runs/awb_stats_place.png runs/awb_top_place.png runs/awb_stats_route.png runs/awb_top_route.png \
  runs/awb_top_congestion.png

runs/awb_%_place.png: $(BUILD)/awb_%/stamp/place.done flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_9_image IMAGE_DB=$(BUILD)/awb_$*/placed.odb IMAGE_FILE=$(BUILD)/awb_$*/placed_full.png run
	convert $(BUILD)/awb_$*/placed_full.png -resize 1000x1000 -colors 64 $@

runs/awb_top_congestion.png: $(BUILD)/awb_top/stamp/grt.done flow/common/save_congestion.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs_backend,top) RUN_SCRIPT=$(CURDIR)/flow/common/save_congestion.tcl \
	  RUN_LOG_NAME_STEM=5_9_congestion IMAGE_DB=$(BUILD)/awb_top/grt.odb IMAGE_FILE=$(BUILD)/awb_top/congestion_full.png run
	convert $(BUILD)/awb_top/congestion_full.png -resize 600x600 -colors 64 $@

runs/awb_%_route.png: $(BUILD)/awb_%/stamp/final.done flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_9_image IMAGE_DB=$(BUILD)/awb_$*/final.odb IMAGE_FILE=$(BUILD)/awb_$*/routed_full.png run
	convert $(BUILD)/awb_$*/routed_full.png -resize 1000x1000 -colors 64 $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: test
test:
	scripts/ci_test.sh

.PHONY: clean-stats clean-top
clean-stats:
	rm -rf $(WORK_stats)
clean-top:
	rm -rf $(WORK_top)
