# Physical design: platform release, both levels through placement, CI flow

# The including Makefile keeps its own default goal
pd_default_goal := $(.DEFAULT_GOAL)

PD_ROOT := $(abspath .)
PD_BUILD := $(PD_ROOT)/build
PD_FLOW := $(or $(FLOW_HOME),/opt/orfs/flow)
PD_PLATFORM := $(PD_BUILD)/platform/asap7
PD_PICTURES := $(PD_BUILD)/flow/pictures
PD_CORES ?= 4
# A Python with the klayout module, for pictures of the GDS
PD_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Sources of a run: the work tree, or a copy that holds still while it runs (rtl-snapshot)
PD_RTL ?= $(PD_ROOT)/rtl

# DFFHQx4 has no scan twin, and SLVT is for the clock trees alone; the platform would
# overwrite a setting in config.mk
PD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# ORFS for one level: $(1) level, $(2) flow variant
pd_orfs = $(MAKE) --no-print-directory -C $(PD_FLOW) -f $(PD_FLOW)/Makefile \
	DESIGN_CONFIG=$(PD_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PD_BUILD)/flow/$(1) \
	FLOW_VARIANT=$(or $(2),base) \
	PLATFORM_DIR=$(PD_PLATFORM) \
	PROJECT_ROOT=$(PD_ROOT) \
	RTL_ROOT=$(PD_RTL) \
	NUM_CORES=$(PD_CORES) \
	DONT_USE_CELLS='$(PD_DONT_USE)'

# Results of one level and variant
pd_results = $(PD_BUILD)/flow/$(1)/results/asap7/$(1)/$(or $(2),base)
pd_logs = $(PD_BUILD)/flow/$(1)/logs/asap7/$(1)/$(or $(2),base)
pd_reports = $(PD_BUILD)/flow/$(1)/reports/asap7/$(1)/$(or $(2),base)

# One of our own scripts in a level's flow environment: $(1) level, $(2) variant, $(3) script
pd_run = $(call pd_orfs,$(1),$(2)) run RUN_SCRIPT=$(PD_ROOT)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(3)$(4)

# A copy of the RTL for a recorded run, with the checksums of its files
.PHONY: rtl-snapshot
rtl-snapshot:
	rm -rf $(PD_BUILD)/flow/rtl
	cp -r rtl $(PD_BUILD)/flow/rtl
	cd $(PD_BUILD)/flow/rtl && sha1sum */*.sv > SHA1SUMS

# Memory release
$(PD_PLATFORM)/RELEASE: flow/release/make_platform.py
	python3 flow/release/make_platform.py --output $(PD_PLATFORM)

.PHONY: platform
platform: $(PD_PLATFORM)/RELEASE

# The release passes when synthesis stops at the instance of the withdrawn shape
.PHONY: release-check
release-check: platform
	rm -rf $(PD_BUILD)/flow/release
	mkdir -p $(PD_BUILD)/flow/release
	if $(call pd_orfs,release) YOSYS_FLAGS= synth >$(PD_BUILD)/flow/release/synth.log 2>&1; then \
		echo "release-check: synthesis accepted fakeram_256x128"; exit 1; fi
	grep -E "unknown module 'fakeram_256x128'" $(PD_BUILD)/flow/release/synth.log
	@echo "release-check: synthesis rejects fakeram_256x128"

# Partition
.PHONY: part-synth part-place part-report
part-synth: platform
	$(call pd_orfs,slc_part) synth
	grep -E "Number of cells|Chip area" $(call pd_reports,slc_part)/synth_stat.txt | tail -2

part-place: part-synth
	$(call pd_orfs,slc_part) place

part-report: part-place
	mkdir -p $(PD_PICTURES)
	$(call pd_run,slc_part,,report_place) PICTURE=$(PD_PICTURES)/slc_part_place.png

# Partition to GDS, then its hand-off views: abstract, one timing view per corner (each in
# a session of its own), netlist, database and GDS
PART_HANDOFF := $(PD_BUILD)/slc_part
TOP_HANDOFF := $(PD_BUILD)/slc_top
# Views of the partition from which the top can be built while the partition goes on:
# after placement, with an ideal clock, for the top's synthesis and placement; once its clock
# tree is built, for a first look at the top's tree (make part-tree-views). Every layer up to
# M5 is occupied from the floorplan on and the abstract blocks occupied layers whole, so each
# is the routed partition's abstract. The top's tree and routing take the routed partition's
# views, since the tree-stage view gives a latency 33 ps under the routed one (run 47: 233.7
# against 266.7 ps), and the top balances its own registers to that latency.
PART_PLACE_VIEWS := $(PD_BUILD)/slc_part-place
PART_TREE_VIEWS := $(PD_BUILD)/slc_part-tree

.PHONY: part-cts part-final part-handoff part-place-views part-tree-views
part-cts: part-synth
	$(call pd_orfs,slc_part) cts

# Abstract and slow and fast views of the partition from one of its databases, into the
# target's folder: $(1) stage name, $(2) database
define pd_part_views
	mkdir -p $(@D)
	$(call pd_run,slc_part,,write_views,_$(1)_slow) VIEW_CORNER=slow VIEWS=$(@D) VIEW_DB=$(2)
	$(call pd_run,slc_part,,write_views,_$(1)_fast) VIEW_CORNER=fast VIEWS=$(@D) VIEW_DB=$(2)
endef

# The views are written again when their script changes: the top built on views of an older
# script had an abstract other than the routed partition's (run 21)
PART_VIEW_SCRIPT := flow/scripts/write_views.tcl

$(PART_PLACE_VIEWS)/slc_part.lef: $(call pd_results,slc_part)/3_place.odb $(PART_VIEW_SCRIPT)
	$(call pd_part_views,place,3_place.odb)

part-place-views: part-place
	$(MAKE) --no-print-directory $(PART_PLACE_VIEWS)/slc_part.lef

$(PART_TREE_VIEWS)/slc_part.lef: $(call pd_results,slc_part)/4_cts.odb $(PART_VIEW_SCRIPT)
	$(call pd_part_views,tree,4_cts.odb)

part-tree-views: part-cts
	$(MAKE) --no-print-directory $(PART_TREE_VIEWS)/slc_part.lef

# The partition's tree at the slow corner: insertion, spread, clock pin slew, levels, slack
.PHONY: part-tree-report
part-tree-report: part-cts
	$(call pd_run,slc_part,,report_tree)

# Tree alone on the placed partition, before repair (flow/scripts/tree_trial.tcl); PART_TREE=0
# gives the builder's tree for comparison
.PHONY: part-tree-trial
part-tree-trial: part-place
	$(call pd_run,slc_part,,tree_trial)

part-final: part-cts
	$(call pd_orfs,slc_part) finish

# ECO on a routed level (flow/scripts/eco.tcl) in the flow variant ECO_VARIANT, which starts
# as a copy of the variant ECO_SOURCE. It reads sign-off's parasitics of that database, keeps
# every wire that its edits leave alone, and reads sign-off's parasitics of its own routed
# database before it reports; the flow's final report and GDS follow. Sign-off runs here on a
# copy of the level's configuration whose [files] name the variant's results, so that the
# hand-off folder stays as it is.
ECO_VARIANT ?= eco
# The routed variant that the ECO starts from
ECO_SOURCE ?= base

# The ECO times a database with the constraints and sign-off configuration of the sources it
# was built from: this checkout's own, or those of commit ECO_FROZEN. Run 44 took run 33's
# (ECO_FROZEN=0b7304c): later commits give wake and rst_n the 600 ps of a registered input for
# the RTL that registers them beside the root gate, and run 33's netlist takes rst_n straight
# to the gate's enable and misses that by 402 ps (run 41).
ECO_FROZEN ?=
pd_source = $(if $(ECO_FROZEN),git show $(ECO_FROZEN):$(1),cat $(1))

# Sign-off configuration of a level on one database, with its constraints beside it:
# $(1) level, $(2) database, $(3) file
define pd_signoff_config
	mkdir -p $(dir $(3))
	$(call pd_source,flow/sdc/$(1).func.sdc) >$(basename $(3)).func.sdc
	$(call pd_source,flow/sdc/$(1).shift.sdc) >$(basename $(3)).shift.sdc
	$(call pd_source,signoff/$(1).toml) | sed \
		-e 's|^synth = .*|synth = "$(dir $(2))1_2_yosys.v"|' -e 's|^odb = .*|odb = "$(2)"|' \
		-e '0,/^gds = /s|^gds = .*|gds = "$(dir $(2))6_final.gds"|' -e 's|"flow/sdc/$(1)\.|"$(basename $(3)).|' >$(3)
endef

# $(1) level, $(2) routed variant
define pd_base_spef
	$(call pd_signoff_config,$(1),$(call pd_results,$(1),$(2))/6_final.odb,$(PD_BUILD)/signoff/$(1)-$(2).toml)
	$(SIGNOFF) run $(PD_BUILD)/signoff/$(1)-$(2).toml --only parasitics --out $(PD_BUILD)/signoff/$(1)-$(2)
endef

# $(1) level, $(2) variant, $(3) the routed variant that it starts from
define pd_eco
	rm -rf $(call pd_results,$(1),$(2)) $(PD_BUILD)/flow/$(1)/objects/asap7/$(1)/$(2)
	mkdir -p $(call pd_logs,$(1),$(2)) $(call pd_reports,$(1),$(2))
	cp -rp $(call pd_results,$(1),$(3)) $(call pd_results,$(1),$(2))
	# The copied GDS is this rule's target: a stopped ECO must not leave it behind
	rm $(call pd_results,$(1),$(2))/6_final.gds
	cp -rp $(PD_BUILD)/flow/$(1)/objects/asap7/$(1)/$(3) $(PD_BUILD)/flow/$(1)/objects/asap7/$(1)/$(2)
	$(call pd_signoff_config,$(1),$(call pd_results,$(1),$(2))/6_1_fill.odb,$(PD_BUILD)/signoff/$(1)-$(2)-route.toml)
	$(call pd_signoff_config,$(1),$(call pd_results,$(1),$(2))/6_final.odb,$(PD_BUILD)/signoff/$(1)-$(2).toml)
	$(call pd_run,$(1),$(2),eco) ECO_SPEF=$(PD_BUILD)/signoff/$(1)-$(3)/parasitics \
		ECO_SIGNOFF_TOML=$(PD_BUILD)/signoff/$(1)-$(2)-route.toml \
		ECO_SIGNOFF_OUT=$(PD_BUILD)/signoff/$(1)-$(2)-route \
		SLC_SDC_FILE=$(PD_BUILD)/signoff/$(1)-$(2).func.sdc
	$(call pd_orfs,$(1),$(2)) do-6_report do-gds SLC_SDC_FILE=$(PD_BUILD)/signoff/$(1)-$(2).func.sdc
endef

# Sign-off of the ECO's result, some checks at a time (ECO_CHECKS=drc,lvs,routing)
ECO_CHECKS ?= parasitics,slack,electrical
pd_comma := ,

# ECO rules of a level: $(1) level, $(2) its targets' prefix, $(3) the routed variant that
# the round starts from, $(4) the round's variant, $(5) the round's target, $(6) the target
# that makes $(3), $(7) the file of $(3) that the parasitics follow: the database after the
# flow's finish, which streams the GDS again at every call, and an ECO round's GDS, which
# its rule makes last
define pd_eco_rules
$(PD_BUILD)/signoff/$(1)-$(3)/parasitics/SS.spef: $(call pd_results,$(1),$(3))/$(7)
	$$(call pd_base_spef,$(1),$(3))

$(call pd_results,$(1),$(4))/6_final.gds: $(PD_BUILD)/signoff/$(1)-$(3)/parasitics/SS.spef \
		flow/scripts/eco.tcl
	$$(call pd_eco,$(1),$(4),$(3))

.PHONY: $(2)-$(5) $(2)-$(5)-signoff
$(2)-$(5): $(6)
	$$(MAKE) --no-print-directory $(call pd_results,$(1),$(4))/6_final.gds

$(2)-$(5)-signoff: $(2)-$(5)
	$$(SIGNOFF) run $(PD_BUILD)/signoff/$(1)-$(4).toml --only $$(ECO_CHECKS) \
		-j $$(SIGNOFF_JOBS) --out $(PD_BUILD)/signoff/$(1)-$(4)-$$(subst $$(pd_comma),-,$$(ECO_CHECKS))
endef
$(eval $(call pd_eco_rules,slc_part,part,$(ECO_SOURCE),$(ECO_VARIANT),eco,part-final,6_final.odb))
$(eval $(call pd_eco_rules,slc_top,top,$(ECO_SOURCE),$(ECO_VARIANT),eco,top-final,6_final.odb))
# The top takes a second round on the first one's result with sign-off's parasitics of it:
# nets that the first round routed again are timed there only on estimates, and run 84's
# round left one port net that it read under the slew limit at 337.4 ps once routed (run 86)
ECO_VARIANT2 ?= eco2
$(eval $(call pd_eco_rules,slc_top,top,$(ECO_VARIANT),$(ECO_VARIANT2),eco2,top-eco,6_final.gds))

# The partition is handed off after its ECO, whose result signs off where the flow's own route
# missed setup and slew (runs 60, 67 and 68); PART_HANDOFF_VARIANT=base hands off that route.
PART_HANDOFF_VARIANT ?= $(ECO_VARIANT)
PART_HANDOFF_RESULTS := $(call pd_results,slc_part,$(PART_HANDOFF_VARIANT))

# The routed partition's views are timed with sign-off's own parasitics (run 31: the flow's
# extraction read its clock tree 143 ps early), from a run of that check alone on the
# database and GDS about to be handed off
PART_VIEW_SPEF := $(PD_BUILD)/signoff/slc_part-views/parasitics
$(PART_HANDOFF)/final.gds: $(PART_HANDOFF_RESULTS)/6_final.odb $(PART_VIEW_SCRIPT)
	mkdir -p $(@D)
	cp $(PART_HANDOFF_RESULTS)/1_2_yosys.v $(@D)/synth.v
	cp $(PART_HANDOFF_RESULTS)/6_final.odb $(@D)/final.odb
	$(SIGNOFF) run signoff/slc_part.toml --only parasitics --out $(PD_BUILD)/signoff/slc_part-views
	$(call pd_run,slc_part,$(PART_HANDOFF_VARIANT),write_views,_slow) VIEW_CORNER=slow VIEWS=$(PART_HANDOFF) VIEW_SPEF=$(PART_VIEW_SPEF)/SS.spef
	$(call pd_run,slc_part,$(PART_HANDOFF_VARIANT),write_views,_fast) VIEW_CORNER=fast VIEWS=$(PART_HANDOFF) VIEW_SPEF=$(PART_VIEW_SPEF)/FF.spef
	$(call pd_run,slc_part,$(PART_HANDOFF_VARIANT),write_views,_typical) VIEW_CORNER=typical VIEWS=$(PART_HANDOFF) VIEW_SPEF=$(PART_VIEW_SPEF)/TT.spef
	cp $(PART_HANDOFF_RESULTS)/6_final.gds $@

part-handoff: part-eco $(PART_HANDOFF)/final.gds
	mkdir -p $(PD_PICTURES)
	$(call pd_run,slc_part,$(PART_HANDOFF_VARIANT),report_final) PICTURE=$(PD_PICTURES)/slc_part_final.png

# Top: synthesis and placement with the partition's placed views, its tree and routing with
# the routed partition's views, taken step by step (make's own rules would place the
# top again for views that are newer); its GDS merge takes the routed partition's
.PHONY: top-synth top-place top-report top-route top-final top-handoff
top-synth: part-place-views
	$(call pd_orfs,slc_top) PARTITION_VIEWS=$(PART_PLACE_VIEWS) synth
	grep -E "Number of cells|Chip area" $(call pd_reports,slc_top)/synth_stat.txt | tail -2

top-place: top-synth
	$(call pd_orfs,slc_top) PARTITION_VIEWS=$(PART_PLACE_VIEWS) place

top-report: top-place
	mkdir -p $(PD_PICTURES)
	$(call pd_run,slc_top,,report_place) PARTITION_VIEWS=$(PART_PLACE_VIEWS) PICTURE=$(PD_PICTURES)/slc_top_place.png

$(call pd_results,slc_top)/5_route.odb: $(call pd_results,slc_top)/3_place.odb $(PART_HANDOFF)/final.gds
	$(call pd_orfs,slc_top) do-cts do-route

top-route: top-place part-handoff
	$(MAKE) --no-print-directory $(call pd_results,slc_top)/5_route.odb

$(call pd_results,slc_top)/6_final.gds: $(call pd_results,slc_top)/5_route.odb $(PART_HANDOFF)/final.gds
	$(call pd_orfs,slc_top) do-finish do-gds

top-final: top-route part-handoff
	$(MAKE) --no-print-directory $(call pd_results,slc_top)/6_final.gds

# The top is handed off after its second ECO round; TOP_HANDOFF_VARIANT=base hands off the
# flow's route
TOP_HANDOFF_VARIANT ?= $(ECO_VARIANT2)
TOP_HANDOFF_RESULTS := $(call pd_results,slc_top,$(TOP_HANDOFF_VARIANT))

$(TOP_HANDOFF)/final.gds: $(TOP_HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(TOP_HANDOFF_RESULTS)/1_2_yosys.v $(@D)/synth.v
	cp $(TOP_HANDOFF_RESULTS)/6_final.odb $(@D)/final.odb
	cp $< $@

top-handoff: top-eco2 $(TOP_HANDOFF)/final.gds
	mkdir -p $(PD_PICTURES)
	$(call pd_run,slc_top,$(TOP_HANDOFF_VARIANT),report_final) PICTURE=$(PD_PICTURES)/slc_top_final.png
	$(PD_KLAYOUT_PYTHON) flow/scripts/gds_picture.py $(TOP_HANDOFF)/final.gds $(PD_PICTURES)/slc_top_gds.png 1600
	openroad -python -exit flow/scripts/spine_congestion.py $(TOP_HANDOFF_RESULTS)

# The top's own tree alone on its placement, before repair (flow/scripts/tree_trial.tcl);
# TOP_TREE=0 gives the builder's tree for comparison
.PHONY: top-tree-trial
top-tree-trial: top-place part-handoff
	$(call pd_run,slc_top,,tree_trial) PARTITION_VIEWS=$(PART_HANDOFF)

# The top grid's M6 via pads against M6's maximum width (flow/scripts/pdn_pads.tcl)
.PHONY: top-pdn-check
top-pdn-check: top-place
	$(call pd_run,slc_top,,pdn_pads)

# Sign-off's supply points of the top, a bump grid over its M9 straps (flow/scripts/bumps.py);
# the file is committed, and made again when the top's grid changes
.PHONY: top-bumps
top-bumps: top-place
	openroad -python -exit flow/scripts/bumps.py $(call pd_results,slc_top)/2_floorplan.odb signoff/slc_top.bumps.toml

# Global route of each placed level, for its overflow
.PHONY: part-route-check top-route-check
part-route-check: part-place
	$(call pd_run,slc_part,,route_check)

top-route-check: top-place
	$(call pd_run,slc_top,,route_check)

# Floorplan and scan targets of both placed levels
.PHONY: check-floorplan
check-floorplan: part-place top-place
	openroad -python -exit flow/check_floorplan.py slc_part $(call pd_results,slc_part)
	openroad -python -exit flow/check_floorplan.py slc_top $(call pd_results,slc_top)

# CI: the partition through global placement, then its constraint, macro, supply and
# floorplan gates
.PHONY: ci-place
ci-place: platform
	$(call pd_orfs,slc_part,ci) 3_3_place_gp
	$(call pd_run,slc_part,ci,ci_check)
	openroad -python -exit flow/check_floorplan.py slc_part $(call pd_results,slc_part,ci) 3_3_place_gp.odb

# CI: the top synthesized against views of the partition after global placement, for the
# early check of its constraints
PD_CI_VIEWS := $(PD_BUILD)/flow/views-ci

.PHONY: ci-top-synth
ci-top-synth: ci-place
	$(call pd_run,slc_part,ci,write_views,_slow) VIEW_CORNER=slow VIEWS=$(PD_CI_VIEWS) VIEW_DB=3_3_place_gp.odb
	$(call pd_run,slc_part,ci,write_views,_fast) VIEW_CORNER=fast VIEWS=$(PD_CI_VIEWS) VIEW_DB=3_3_place_gp.odb
	$(call pd_orfs,slc_top,ci) PARTITION_VIEWS=$(PD_CI_VIEWS) synth

.DEFAULT_GOAL := $(pd_default_goal)
