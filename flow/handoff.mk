# Hand-off views for chip integration, each read back once

HANDOFF := $(PD_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_READ = $(HANDOFF)/readback
HANDOFF_CORES ?= 1
export HANDOFF_CORES

# Sources, named relative to the checkout: flow.mk has rules for some of them under their
# absolute names, and make must take them as they stand, never run the flow to remake them.
# Each level's hand-off folder is build/LEVEL and its whole sign-off run build/signoff/LEVEL.
HANDOFF_FROM ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_PART_DB ?= $(HANDOFF_FROM)/slc_part/final.odb
HANDOFF_TOP_DB ?= $(HANDOFF_FROM)/slc_top/final.odb
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_SIGNOFF)/slc_top/parasitics

HANDOFF_LEVELS := slc_part slc_top
handoff_views = $(foreach level,$(1),$(addprefix $(HANDOFF)/$(level), \
	.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef .func.sdc .shift.sdc))
handoff_reads = $(foreach level,$(1),$(addprefix $(HANDOFF_READ)/$(level), \
	.gds.log .views.log .netlist.log .spef.log .func.sdc.log .shift.sdc.log))

.PHONY: handoff handoff-part
handoff: $(call handoff_views,$(HANDOFF_LEVELS)) $(call handoff_reads,$(HANDOFF_LEVELS))

handoff-part: $(call handoff_views,slc_part) $(call handoff_reads,slc_part)

# One of our scripts in a level's flow environment, in a work folder of the hand-off whose
# results hold a link to the database: $(1) level, $(2) script, $(3) log suffix
handoff_results = $(HANDOFF_WORK)/$(1)/results/asap7/$(1)/handoff
handoff_run = $(call pd_run,$(1),handoff,$(2),$(3)) WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=$(HANDOFF_CORES)

# Kit Liberty of every threshold flavour at one corner (SS, FF), and the macros that each
# level's netlist holds: the SRAM's typical view, or the partition's own views
handoff_kit_libs = $(foreach vt,R L SL,$(addprefix $(PD_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
handoff_macros_slc_part_slow = $(PD_PLATFORM)/lib/NLDM/fakeram_256x64.lib
handoff_macros_slc_part_fast = $(PD_PLATFORM)/lib/NLDM/fakeram_256x64.lib
handoff_macros_slc_top_slow = $(HANDOFF)/slc_part_slow.lib
handoff_macros_slc_top_fast = $(HANDOFF)/slc_part_fast.lib
# $(1) level
handoff_libs = HANDOFF_SLOW_LIBS='$(call handoff_kit_libs,SS) $(handoff_macros_$(1)_slow)' \
	HANDOFF_FAST_LIBS='$(call handoff_kit_libs,FF) $(handoff_macros_$(1)_fast)'

# GDS: the partition's, and the top's with the partitions merged by the flow
$(HANDOFF)/%.gds: $(HANDOFF_FROM)/%/final.gds
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Partition: abstract and timing views, from write_views.tcl in a session a corner on
# sign-off's parasitics of the hand-off database. It writes the abstract again at each call,
# and that must be the abstract the top was built on.
$(addprefix $(HANDOFF)/,slc_part.lef slc_part_slow.lib slc_part_fast.lib) &: $(HANDOFF_PART_DB) \
		$(HANDOFF_SIGNOFF)/slc_part/parasitics/SS.spef $(HANDOFF_SIGNOFF)/slc_part/parasitics/FF.spef \
		$(PART_VIEW_SCRIPT)
	rm -rf $(HANDOFF_WORK)/views/slc_part
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/views/slc_part $(call handoff_results,slc_part)
	ln -sfn $(abspath $(HANDOFF_PART_DB)) $(call handoff_results,slc_part)/6_final.odb
	$(call handoff_run,slc_part,write_views,_slow) VIEW_CORNER=slow VIEWS=$(HANDOFF_WORK)/views/slc_part \
		VIEW_SPEF=$(abspath $(HANDOFF_SIGNOFF))/slc_part/parasitics/SS.spef
	$(call handoff_run,slc_part,write_views,_fast) VIEW_CORNER=fast VIEWS=$(HANDOFF_WORK)/views/slc_part \
		VIEW_SPEF=$(abspath $(HANDOFF_SIGNOFF))/slc_part/parasitics/FF.spef
	cmp $(HANDOFF_WORK)/views/slc_part/slc_part.lef $(HANDOFF_FROM)/slc_part/slc_part.lef
	mv $(addprefix $(HANDOFF_WORK)/views/slc_part/,slc_part.lef slc_part_slow.lib slc_part_fast.lib) $(HANDOFF)/

# Top: abstract and timing views (flow/scripts/handoff_top_views.tcl), a session a corner on
# sign-off's parasitics, with the partition's views of this hand-off. Its constraints set a
# driving cell on every input, which write_timing_model would count into every arc, so the
# views take a copy without it. An unrouted database (HANDOFF_TOP_DB=.../5_1_grt.odb,
# HANDOFF_TOP_PARASITICS empty) tries the script on the placement's estimate.
HANDOFF_TOP_STAGE = $(or $(filter 4_% 5_%,$(notdir $(HANDOFF_TOP_DB))),6_final.odb)

$(addprefix $(HANDOFF)/,slc_top.lef slc_top_slow.lib slc_top_fast.lib) &: $(HANDOFF_TOP_DB) \
		$(addprefix $(HANDOFF_TOP_PARASITICS)/,$(if $(HANDOFF_TOP_PARASITICS),SS.spef FF.spef)) \
		$(addprefix $(HANDOFF)/,slc_part.lef slc_part_slow.lib slc_part_fast.lib) \
		flow/scripts/handoff_top_views.tcl flow/sdc/slc_top.func.sdc
	rm -rf $(HANDOFF_WORK)/views/slc_top
	mkdir -p $(HANDOFF_WORK)/views/slc_top $(call handoff_results,slc_top)
	ln -sfn $(abspath $(HANDOFF_TOP_DB)) $(call handoff_results,slc_top)/$(HANDOFF_TOP_STAGE)
	sed '/^[[:space:]]*set_driving_cell/d' flow/sdc/slc_top.func.sdc >$(HANDOFF_WORK)/views/slc_top.func.sdc
	! grep -n '^[^#]*set_driving_cell' $(HANDOFF_WORK)/views/slc_top.func.sdc
	$(call handoff_run,slc_top,handoff_top_views,_slow) VIEW_CORNER=slow VIEWS=$(HANDOFF_WORK)/views/slc_top \
		VIEW_DB=$(HANDOFF_TOP_STAGE) VIEW_SDC=$(HANDOFF_WORK)/views/slc_top.func.sdc PARTITION_VIEWS=$(HANDOFF) \
		$(if $(HANDOFF_TOP_PARASITICS),VIEW_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS))/SS.spef)
	$(call handoff_run,slc_top,handoff_top_views,_fast) VIEW_CORNER=fast VIEWS=$(HANDOFF_WORK)/views/slc_top \
		VIEW_DB=$(HANDOFF_TOP_STAGE) VIEW_SDC=$(HANDOFF_WORK)/views/slc_top.func.sdc PARTITION_VIEWS=$(HANDOFF) \
		$(if $(HANDOFF_TOP_PARASITICS),VIEW_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS))/FF.spef)
	mv $(addprefix $(HANDOFF_WORK)/views/slc_top/,slc_top.lef slc_top_slow.lib slc_top_fast.lib) $(HANDOFF)/

# Netlists with scan, and parasitics, as sign-off wrote them from the hand-off database
$(HANDOFF)/%.v: $(HANDOFF_SIGNOFF)/%/layout/final.v
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(HANDOFF)/%_slow.spef: $(HANDOFF_SIGNOFF)/%/parasitics/SS.spef
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(HANDOFF)/%_fast.spef: $(HANDOFF_SIGNOFF)/%/parasitics/FF.spef
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Constraints of each mode as sign-off reads them. They source sign-off's helper and take the
# port budgets from the layout's mean clock arrival, so they are written out resolved, on the
# hand-off's netlist and parasitics with both corners loaded (flow/scripts/handoff_sdc.tcl).
# $(1) level, $(2) mode
define handoff_sdc
	mkdir -p $(HANDOFF_WORK)/sdc
	HANDOFF_CELL=$(1) HANDOFF_WORK=$(HANDOFF_WORK)/sdc HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_SLOW_SPEF=$(HANDOFF)/$(1)_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF)/$(1)_fast.spef \
		HANDOFF_SDC=flow/sdc/$(1).$(2).sdc HANDOFF_OUT=$@.part $(call handoff_libs,$(1)) \
		sta -no_splash -exit flow/scripts/handoff_sdc.tcl >$(HANDOFF_WORK)/sdc/$(1).$(2).log 2>&1 || \
		{ tail -5 $(HANDOFF_WORK)/sdc/$(1).$(2).log; exit 1; }
	grep -h '^handoff_sdc' $(HANDOFF_WORK)/sdc/$(1).$(2).log
	mv $@.part $@
endef

$(HANDOFF)/%.func.sdc: flow/sdc/%.func.sdc $(HANDOFF)/%.v $(HANDOFF)/%_slow.spef $(HANDOFF)/%_fast.spef \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_lib.tcl
	$(call handoff_sdc,$*,func)

$(HANDOFF)/%.shift.sdc: flow/sdc/%.shift.sdc $(HANDOFF)/%.v $(HANDOFF)/%_slow.spef $(HANDOFF)/%_fast.spef \
		flow/scripts/handoff_sdc.tcl flow/scripts/handoff_lib.tcl
	$(call handoff_sdc,$*,shift)

# The top's netlist holds the partition, whose timing views its sessions read
$(addprefix $(HANDOFF)/slc_top,.func.sdc .shift.sdc) \
		$(addprefix $(HANDOFF_READ)/slc_top,.netlist.log .spef.log .func.sdc.log .shift.sdc.log): \
	$(addprefix $(HANDOFF)/,slc_part_slow.lib slc_part_fast.lib)

# Read-back: each log is kept only when its reader passes

# GDS in KLayout: top cell, the partitions and SRAMs placed in it, layers. The kit's SRAM has
# no layout, so its cells are empty.
handoff_gds_cells_slc_part = --placed fakeram_256x64=8
handoff_gds_cells_slc_top = --held slc_part=8 --placed fakeram_256x64=64

$(HANDOFF_READ)/%.gds.log: $(HANDOFF)/%.gds flow/scripts/handoff_read_gds.py
	mkdir -p $(@D)
	$(PD_KLAYOUT_PYTHON) flow/scripts/handoff_read_gds.py $< $* $(handoff_gds_cells_$*) >$@.part 2>&1 || \
		{ cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# Abstract and timing views in OpenROAD: pins and their layers, obstructions, the Liberty's
# ports against the abstract's, and paths through an instance linked in a wrapper
handoff_layers_slc_part = HANDOFF_SIGNAL_LAYER=M5 HANDOFF_SUPPLY_LAYER=M5
handoff_layers_slc_top = HANDOFF_SIGNAL_LAYER=M7 HANDOFF_SUPPLY_LAYER=M9

$(HANDOFF_READ)/%.views.log: $(HANDOFF)/%.lef $(HANDOFF)/%_slow.lib $(HANDOFF)/%_fast.lib \
		flow/scripts/handoff_read_views.tcl
	mkdir -p $(@D)
	HANDOFF_CELL=$* HANDOFF_WORK=$(HANDOFF_WORK)/read HANDOFF_LEF=$(HANDOFF)/$*.lef \
		HANDOFF_TECH_LEF=$(PD_PLATFORM)/lef/asap7_tech_1x_201209.lef $(handoff_layers_$*) \
		HANDOFF_SLOW_LIB=$(HANDOFF)/$*_slow.lib HANDOFF_FAST_LIB=$(HANDOFF)/$*_fast.lib HANDOFF_PERIOD=943 \
		openroad -no_splash -exit -threads $(HANDOFF_CORES) flow/scripts/handoff_read_views.tcl >$@.part 2>&1 || \
		{ tail -5 $@.part; exit 1; }
	grep '^handoff_read_views' $@.part
	mv $@.part $@

# Netlists in Yosys, the cells taken from their Liberty: hierarchy, scan ports and flops,
# macros
handoff_netlist_cells_slc_part = fakeram_256x64 8
handoff_netlist_cells_slc_top = slc_part 8

$(HANDOFF_READ)/%.netlist.log: $(HANDOFF)/%.v flow/scripts/handoff_read_netlist.tcl
	mkdir -p $(@D)
	HANDOFF_TOP=$* HANDOFF_NETLIST=$< HANDOFF_CELLS='$(handoff_netlist_cells_$*)' \
		HANDOFF_LIBS='$(call handoff_kit_libs,SS) $(handoff_macros_$*_slow)' \
		yosys -c flow/scripts/handoff_read_netlist.tcl >$@.part 2>&1 || { tail -5 $@.part; exit 1; }
	grep -e '^handoff_read_netlist' -e 'objects\.$$' $@.part
	mv $@.part $@

# Parasitics and constraints in OpenSTA on the level's netlist
$(HANDOFF_READ)/%.spef.log: $(HANDOFF)/%.v $(HANDOFF)/%_slow.spef $(HANDOFF)/%_fast.spef \
		flow/scripts/handoff_read_sta.tcl flow/scripts/handoff_lib.tcl flow/scripts/annotation.tcl
	mkdir -p $(@D)
	HANDOFF_CELL=$* HANDOFF_WORK=$(HANDOFF_WORK)/read HANDOFF_NETLIST=$(HANDOFF)/$*.v \
		HANDOFF_SLOW_SPEF=$(HANDOFF)/$*_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF)/$*_fast.spef $(call handoff_libs,$*) \
		sta -no_splash -exit flow/scripts/handoff_read_sta.tcl >$@.part 2>&1 || { tail -5 $@.part; exit 1; }
	grep '^handoff_read_sta' $@.part
	mv $@.part $@

# $(1) level, $(2) mode
define handoff_read_sdc
	mkdir -p $(@D)
	HANDOFF_CELL=$(1) HANDOFF_WORK=$(HANDOFF_WORK)/read HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_SDC=$(HANDOFF)/$(1).$(2).sdc $(call handoff_libs,$(1)) \
		sta -no_splash -exit flow/scripts/handoff_read_sta.tcl >$@.part 2>&1 || { tail -5 $@.part; exit 1; }
	! grep -F '$(1).$(2).sdc line' $@.part
	grep '^handoff_read_sta' $@.part
	mv $@.part $@
endef

$(HANDOFF_READ)/%.func.sdc.log: $(HANDOFF)/%.func.sdc $(HANDOFF)/%.v flow/scripts/handoff_read_sta.tcl
	$(call handoff_read_sdc,$*,func)

$(HANDOFF_READ)/%.shift.sdc.log: $(HANDOFF)/%.shift.sdc $(HANDOFF)/%.v flow/scripts/handoff_read_sta.tcl
	$(call handoff_read_sdc,$*,shift)
