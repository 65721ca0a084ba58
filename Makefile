SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN ?= tiv_tile
BUILD := build/$(DESIGN)
THREADS := 4

export DESIGN
export FLOW_HOME ?= /opt/orfs/flow

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(DESIGN)/config.mk \
	WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN)/base
OPENROAD := /usr/bin/time -f '%e s elapsed' openroad -exit -no_init -threads $(THREADS)

# yosys maps flops to DFFHQx4, which has no scan twin, and the platform sets this list itself
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(DESIGN).json'))['files']))")
CONSTRAINTS := $(wildcard constraints/$(DESIGN)*.sdc)
SETTINGS := flow/$(DESIGN)/settings.tcl flow/scripts/open.tcl flow/scripts/procedures.tcl flow/scripts/checks.tcl $(CONSTRAINTS)

# A stage is redone when the content of a source it reads changes, not its date: each
# source has a checksum file under build/stamps that is rewritten only when the sum changes.
# Paths under build/ and absolute paths (the kit, the flow) are taken by date.
STAMPS := build/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@); sha256sum $* | cmp -s - $@ || sha256sum $* > $@
src = $(foreach f,$(1),$(if $(filter build/% /%,$(f)),$(f),$(STAMPS)/$(f).sum))

.PHONY: synth floorplan scan pdn global stitch place cts route final gds views eco picture tile-signoff \
	ci-flow check-floorplan clean-flow
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/placed.odb

$(BUILD)/synth.odb: $(call src,flow/$(DESIGN)/config.mk designs/$(DESIGN).json $(RTL) $(CONSTRAINTS))
	mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	/usr/bin/time -f '%e s elapsed' $(ORFS) DONT_USE_CELLS='$(DONT_USE)' synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/floorplan.odb: $(call src,$(BUILD)/synth.odb flow/scripts/floorplan.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/scan.odb: $(call src,$(BUILD)/floorplan.odb flow/scripts/scan_swap.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/scan.log

$(BUILD)/pdn.odb: $(call src,$(BUILD)/scan.odb flow/scripts/pdn.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/global.odb: $(call src,$(BUILD)/pdn.odb flow/scripts/global_place.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD)/logs/global.log

$(BUILD)/stitch.odb: $(call src,$(BUILD)/global.odb flow/scripts/scan_stitch.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/stitch.log

$(BUILD)/placed.odb: $(call src,$(BUILD)/stitch.odb flow/scripts/place.tcl $(SETTINGS))
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

# back end
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(DESIGN)_ff.lib $(BUILD)/views/$(DESIGN)_tt.lib
eco: $(BUILD)/eco.odb
picture: $(BUILD)/tile.png

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(BUILD)/objects/klayout.lyt
BACK_END := flow/scripts/reports.tcl $(SETTINGS)

$(BUILD)/cts.odb: $(call src,$(BUILD)/placed.odb flow/scripts/cts.tcl $(BACK_END))
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/route.odb: $(call src,$(BUILD)/cts.odb flow/scripts/route.tcl $(BACK_END))
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(call src,$(BUILD)/route.odb flow/scripts/final.tcl $(BACK_END))
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

# KLayout reads the LEF paths of its technology file from the DEF's folder
$(LAYOUT_TECH): $(call src,$(PLATFORM_DIR)/KLayout/asap7.lyt)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(call src,$(BUILD)/final.def $(LAYOUT_TECH) flow/scripts/stream.py flow/scripts/check_gds.py)
	/usr/bin/time -f '%e s elapsed' klayout -zz -rd top=$(DESIGN) -rd def_file=$(BUILD)/final.def \
		-rd libraries="$(CELL_GDS)" -rd tech=$(LAYOUT_TECH) -rd out_file=$@ -r flow/scripts/stream.py \
		2>&1 | tee $(BUILD)/logs/gds.log
	klayout -zz -rd gds=$@ -rd top=$(DESIGN) -rd log=$(BUILD)/logs/gds.log -r flow/scripts/check_gds.py \
		2>&1 | tee $(BUILD)/logs/gds_check.log

$(BUILD)/tile.png: $(call src,$(BUILD)/final.gds flow/scripts/picture.py)
	klayout -zz -rd gds=$< -rd png=$@ -r flow/scripts/picture.py

# each timing view in a session with its corner alone, the slow one first, since it extracts the SPEF
$(BUILD)/views/$(DESIGN)_ss.lib $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN).spef &: $(call src,$(BUILD)/final.odb flow/scripts/views.tcl flow/scripts/timing_views.tcl $(SETTINGS))
	mkdir -p $(BUILD)/views
	VIEW_CORNER=SS $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/views_ss.log
	cp $(BUILD)/final.v $(BUILD)/views/$(DESIGN).v

$(BUILD)/views/$(DESIGN)_ff.lib: $(call src,$(BUILD)/views/$(DESIGN)_ss.lib flow/scripts/views.tcl flow/scripts/timing_views.tcl)
	VIEW_CORNER=FF $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/views_ff.log

$(BUILD)/views/$(DESIGN)_tt.lib: $(call src,$(BUILD)/views/$(DESIGN)_ss.lib flow/scripts/views.tcl flow/scripts/timing_views.tcl)
	VIEW_CORNER=TT $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/views_tt.log

$(BUILD)/eco.odb: $(call src,$(BUILD)/final.odb $(BUILD)/views/$(DESIGN).spef flow/scripts/eco.tcl flow/scripts/eco_round.tcl $(BACK_END))
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

tile-signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN).full

check-floorplan: $(BUILD)/stitch.odb
	DB=$(BUILD)/stitch.odb openroad -exit -no_init -threads $(THREADS) scripts/check_tile_floorplan.tcl

ci-flow: check-floorplan
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/stitch.odb --out build/signoff/$(DESIGN).early

clean-flow:
	rm -rf $(BUILD)

# top level: tiv_top with the sixteen tiles as hardened blocks

TOP_BUILD := build/tiv_top
TOP_THREADS := 4
TOP_CPUS := 11-14
TOP_ORFS := taskset -c $(TOP_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tiv_top/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS)
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/tiv_top/base
# the scripts take their build folder from BUILD_DIR, so that TOP_BUILD can name another
TOP_OPENROAD := BUILD_DIR=$(TOP_BUILD) /usr/bin/time -f '%e s elapsed' taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tiv_top.json'))['files']))")
TOP_SETTINGS := flow/tiv_top/settings.tcl flow/scripts/top_open.tcl flow/scripts/procedures.tcl flow/scripts/checks.tcl flow/scripts/tile_obstructions.tcl $(wildcard constraints/tiv_top*.sdc)
TOP_REPORTS := flow/scripts/top_reports.tcl
TOP_VIEWS := $(TOP_BUILD)/views
TILE_DB ?= build/tiv_tile/placed.odb

.PHONY: top-synth top-views top-floorplan top-scan top-pdn top-global top-stitch top-place \
	top-cts top-global-route top-route top-eco top-eco-route top-final top-gds top-picture top-handoff top-check-floorplan top-pin-density top-ci

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-global: $(TOP_BUILD)/global.odb
top-stitch: $(TOP_BUILD)/stitch.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-eco-route: $(TOP_BUILD)/eco_route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/top.png

# synthesis needs no tile views, since the tiles are black boxes
$(TOP_BUILD)/synth.v: $(call src,flow/tiv_top/config.mk flow/tiv_top/canonicalize.tcl designs/tiv_top.json $(TOP_RTL) constraints/tiv_top_func.sdc)
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_ORFS_RESULTS)/1_*
	/usr/bin/time -f '%e s elapsed' $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_ORFS_RESULTS)/1_2_yosys.v \
		2>&1 | tee $(TOP_BUILD)/logs/synth.log
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# The views are taken only on request, so that no rule of the tile's flow is
# started here. TILE_VIEWS copies the routed tile's own views. Otherwise they
# are written from TILE_DB, each timing view in a session with one corner.
TILE_VIEWS ?=

top-views:
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
ifneq ($(TILE_VIEWS),)
	cp $(addprefix $(TILE_VIEWS)/tiv_tile,.lef _ss.lib _ff.lib _tt.lib) $(TOP_VIEWS)/
else
	test -f $(TILE_DB)
	TILE_DB=$(TILE_DB) VIEW_CORNER=SS $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_ss.log flow/scripts/top_tile_views.tcl
	TILE_DB=$(TILE_DB) VIEW_CORNER=FF $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_ff.log flow/scripts/top_tile_views.tcl
	TILE_DB=$(TILE_DB) VIEW_CORNER=TT $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_tt.log flow/scripts/top_tile_views.tcl
endif

$(TOP_VIEWS)/tiv_tile.lef $(TOP_VIEWS)/tiv_tile_ss.lib $(TOP_VIEWS)/tiv_tile_ff.lib:
	@echo "$@ is missing: run make top-views once the tile is placed"; exit 1

$(TOP_BUILD)/floorplan.odb: $(call src,$(TOP_BUILD)/synth.v $(TOP_VIEWS)/tiv_tile.lef $(TOP_VIEWS)/tiv_tile_ss.lib flow/scripts/top_floorplan.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log flow/scripts/top_floorplan.tcl

# the tile's scan swap serves the top as it stands
$(TOP_BUILD)/scan.odb: $(call src,$(TOP_BUILD)/floorplan.odb flow/scripts/scan_swap.tcl flow/scripts/open.tcl $(TOP_SETTINGS))
	DESIGN=tiv_top $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan.log flow/scripts/scan_swap.tcl

$(TOP_BUILD)/pdn.odb: $(call src,$(TOP_BUILD)/scan.odb flow/scripts/top_pdn.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log flow/scripts/top_pdn.tcl

$(TOP_BUILD)/global.odb: $(call src,$(TOP_BUILD)/pdn.odb flow/scripts/top_global_place.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global.log flow/scripts/top_global_place.tcl

$(TOP_BUILD)/stitch.odb: $(call src,$(TOP_BUILD)/global.odb flow/scripts/top_scan_stitch.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/stitch.log flow/scripts/top_scan_stitch.tcl

$(TOP_BUILD)/placed.odb: $(call src,$(TOP_BUILD)/stitch.odb flow/scripts/top_place.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place.log flow/scripts/top_place.tcl

# the registers' tree and the tiles' tree are built in two sessions
$(TOP_BUILD)/register_tree.odb: $(call src,$(TOP_BUILD)/placed.odb flow/scripts/top_register_tree.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/register_tree.log flow/scripts/top_register_tree.tcl

# The hold repair's shift pass leaves its session with the shift constraints'
# exceptions and don't-care values on the clock gates' enables, which no command
# takes off, so the constraints of the written database are checked in a session
# of their own.
$(TOP_BUILD)/cts.odb: $(call src,$(TOP_BUILD)/register_tree.odb flow/scripts/top_cts.tcl flow/scripts/top_check_constraints.tcl flow/scripts/tile_clock_tree.tcl $(TOP_VIEWS)/tiv_tile_ff.lib $(TOP_REPORTS) $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts.log flow/scripts/top_cts.tcl
	CHECK_STAGE=cts $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts_constraints.log flow/scripts/top_check_constraints.tcl

# global route only: detailed routing waits for a global route without overflow
$(TOP_BUILD)/global_route.odb: $(call src,$(TOP_BUILD)/cts.odb flow/scripts/top_global_route.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global_route.log flow/scripts/top_global_route.tcl

# detailed routing of the top takes about four core-hours, so it gets twelve threads of its own
TOP_ROUTE_THREADS := 12
TOP_ROUTE_CPUS := 1-12

$(TOP_BUILD)/route.odb: $(call src,$(TOP_BUILD)/global_route.odb flow/scripts/top_route.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	BUILD_DIR=$(TOP_BUILD) /usr/bin/time -f '%e s elapsed' taskset -c $(TOP_ROUTE_CPUS) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/route.log flow/scripts/top_route.tcl

# the ECO round on the routed top: repair with extracted parasitics, then a hold buffer at each endpoint left.
# Its detailed route took 44 minutes for the first pass on 4 threads (record r11), so it runs on the route's 12.
$(TOP_BUILD)/route.spef: $(call src,$(TOP_BUILD)/route.odb flow/scripts/top_extract.tcl $(TOP_SETTINGS))
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/extract.log flow/scripts/top_extract.tcl

$(TOP_BUILD)/eco.odb: $(call src,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/scripts/top_eco.tcl flow/scripts/eco_round.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	BUILD_DIR=$(TOP_BUILD) /usr/bin/time -f '%e s elapsed' taskset -c $(TOP_ROUTE_CPUS) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/eco.log flow/scripts/top_eco.tcl

# A detailed route of the ECO's database again, for the nets that its markers name.
$(TOP_BUILD)/eco_route.odb: $(call src,$(TOP_BUILD)/eco.odb flow/scripts/top_eco_route.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	BUILD_DIR=$(TOP_BUILD) /usr/bin/time -f '%e s elapsed' taskset -c $(TOP_ROUTE_CPUS) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/eco_route.log flow/scripts/top_eco_route.tcl

# The final views come from the second route of the ECO's database, which took
# r21's 668 markers after the round to 0 (record r21). TOP_FINAL_INPUT=eco takes
# the round's own database, and TOP_FINAL_INPUT=route the routed one.
TOP_FINAL_INPUT ?= eco_route

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(call src,$(TOP_BUILD)/$(TOP_FINAL_INPUT).odb flow/scripts/top_final.tcl $(TOP_REPORTS) $(TOP_SETTINGS))
	FINAL_INPUT=$(TOP_FINAL_INPUT) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/final.log flow/scripts/top_final.tcl

# the tiles' own GDS replaces their abstracts in the stream
TOP_LAYOUT_TECH := $(TOP_BUILD)/objects/klayout.lyt
TILE_GDS ?= build/tiv_tile/final.gds

$(TOP_LAYOUT_TECH): $(call src,$(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_VIEWS)/tiv_tile.lef)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(TOP_VIEWS)/tiv_tile.lef \
		--reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(call src,$(TOP_BUILD)/final.def $(TOP_LAYOUT_TECH) $(TILE_GDS) flow/scripts/stream.py flow/scripts/check_gds.py)
	/usr/bin/time -f '%e s elapsed' klayout -zz -rd top=tiv_top -rd def_file=$(TOP_BUILD)/final.def \
		-rd libraries="$(CELL_GDS) $(TILE_GDS)" -rd tech=$(TOP_LAYOUT_TECH) -rd out_file=$@ -r flow/scripts/stream.py \
		2>&1 | tee $(TOP_BUILD)/logs/gds.log
	klayout -zz -rd gds=$@ -rd top=tiv_top -rd log=$(TOP_BUILD)/logs/gds.log -r flow/scripts/check_gds.py \
		2>&1 | tee $(TOP_BUILD)/logs/gds_check.log

# the floorplan as built: tiles, the top's logic cells and the keep-out
$(TOP_BUILD)/top.png: $(call src,$(TOP_BUILD)/final.gds flow/scripts/top_picture.py)
	klayout -zz -rd gds=$< -rd png=$@ -rd size=600x516 -r flow/scripts/top_picture.py

# hand-off views of the top: abstract, Liberty of each corner in a session of its own, netlist, SPEF, GDS and SDC
TOP_HANDOFF := $(TOP_BUILD)/handoff

# the scan ports' timing comes from a shift session of the same corner, which runs first
$(TOP_HANDOFF)/tiv_top_ss.lib $(TOP_HANDOFF)/tiv_top.lef &: $(call src,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/scripts/top_handoff.tcl flow/scripts/timing_views.tcl $(TOP_SETTINGS))
	VIEW_CORNER=SS VIEW_MODE=shift $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_shift_ss.log flow/scripts/top_handoff.tcl
	VIEW_CORNER=SS $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_ss.log flow/scripts/top_handoff.tcl

$(TOP_HANDOFF)/tiv_top_ff.lib: $(call src,$(TOP_HANDOFF)/tiv_top_ss.lib flow/scripts/top_handoff.tcl flow/scripts/timing_views.tcl)
	VIEW_CORNER=FF VIEW_MODE=shift $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_shift_ff.log flow/scripts/top_handoff.tcl
	VIEW_CORNER=FF $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_ff.log flow/scripts/top_handoff.tcl

top-handoff: $(TOP_HANDOFF)/tiv_top_ff.lib $(TOP_BUILD)/final.gds
	cp $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/
	cp constraints/tiv_top.sdc constraints/tiv_top_func.sdc constraints/tiv_top_shift.sdc $(TOP_HANDOFF)/

# The hand-off of both levels is collected under build/handoff. Its LEF,
# Liberty and SDC are committed under handoff/ by handoff-commit, and each
# level's sign-off holds the committed copies equal to the built ones.
HANDOFF := build/handoff

.PHONY: handoff tile-handoff-collect top-handoff-collect handoff-commit
tile-handoff-collect: build/tiv_tile/views/tiv_tile_ss.lib build/tiv_tile/views/tiv_tile_ff.lib build/tiv_tile/final.gds
	scripts/handoff.sh tiv_tile $(HANDOFF)/tiv_tile

top-handoff-collect: top-handoff
	scripts/handoff.sh tiv_top $(HANDOFF)/tiv_top

handoff: tile-handoff-collect top-handoff-collect

handoff-commit:
	for level in tiv_tile tiv_top; do \
		mkdir -p handoff/$$level && cp $(HANDOFF)/$$level/*.lef $(HANDOFF)/$$level/*.lib $(HANDOFF)/$$level/*.sdc handoff/$$level/; \
	done

top-check-floorplan: $(TOP_BUILD)/placed.odb
	DB=$(TOP_BUILD)/placed.odb openroad -exit -no_init -threads 1 scripts/check_top_floorplan.tcl

# signal pins and cell area in 5 um bins of a stage's database, worst first
PIN_DENSITY_STAGE ?= placed
top-pin-density:
	DB=$(TOP_BUILD)/$(PIN_DENSITY_STAGE).odb openroad -exit -no_init -threads 1 scripts/pin_density.tcl

# the hand-off views against the chip's monitor keep-out: the GDS with the tiles' own, the abstract's
# openings and pins, the outline; MONITOR_FIT_ONLY names some items. No prerequisite, so that a
# missing view fails the check instead of starting the flow.
MONITOR_FIT_ONLY ?=

.PHONY: check-monitor-fit
check-monitor-fit:
	$(PYTHON_EXE) scripts/check_monitor_fit.py check $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/tiv_top.lef \
		--def $(TOP_BUILD)/final.def $(if $(MONITOR_FIT_ONLY),--only $(MONITOR_FIT_ONLY))

top-ci: $(TOP_BUILD)/synth.v
	signoff run signoff/tiv_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff/tiv_top.early

# continuous integration

CI_LOGS := build/ci
CI_STEPS := model rtl-checks bench-tile bench-top flow-tile flow-top

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	-$(MAKE) -k -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS))
	@bash scripts/ci_summary.sh $(CI_LOGS) $(CI_STEPS)

# each step leaves its log and a status line for the summary
ci-model:
	python3 tests/test_model.py > $(CI_LOGS)/model.log 2>&1; echo $$? > $(CI_LOGS)/model.status

ci-rtl-checks:
	( $(MAKE) reset-xsim && $(MAKE) snapshot-read-sim ) > $(CI_LOGS)/rtl-checks.log 2>&1; echo $$? > $(CI_LOGS)/rtl-checks.status

ci-bench-tile:
	signoff run signoff/tiv_tile.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/tiv_tile.ci \
		> $(CI_LOGS)/bench-tile.log 2>&1; echo $$? > $(CI_LOGS)/bench-tile.status

ci-bench-top:
	signoff run signoff/tiv_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/tiv_top.ci \
		> $(CI_LOGS)/bench-top.log 2>&1; echo $$? > $(CI_LOGS)/bench-top.status

ci-flow-tile:
	$(MAKE) DESIGN=tiv_tile ci-flow > $(CI_LOGS)/flow-tile.log 2>&1; echo $$? > $(CI_LOGS)/flow-tile.status

# the top reads the views of the placed tile, so it follows the tile's step
ci-flow-top: ci-flow-tile
	( $(MAKE) DESIGN=tiv_tile place && $(MAKE) top-views && $(MAKE) top-ci ) > $(CI_LOGS)/flow-top.log 2>&1; \
		echo $$? > $(CI_LOGS)/flow-top.status

# own checks

OWN_BUILD := build/own_checks
LATEST_DB = $(lastword $(wildcard $(addprefix $(1)/,placed.odb cts.odb global_route.odb route.odb final.odb)))
TILE_NETLIST ?= build/tiv_tile/final.v
TILE_CHAIN_LISTS ?= build/tiv_tile/reports
TOP_SCAN_DB ?= $(call LATEST_DB,$(TOP_BUILD))
DB ?= $(call LATEST_DB,build/tiv_tile)
TOP_DB ?= $(call LATEST_DB,$(TOP_BUILD))
RTL_ROOT ?= .

.PHONY: scan-sim top-scan-sim reset-xsim snapshot-read-sim check-slvt top-check-slvt corridor-loading flat-timing

scan-sim:
	scripts/scan_shift_sim.sh tiv_tile $(TILE_NETLIST) $(TILE_CHAIN_LISTS) $(OWN_BUILD)/scan_tile

# the top's stitch keeps no chain lists, so they are traced where its netlist is written
top-scan-sim:
	DB=$(TOP_SCAN_DB) OUT=$(OWN_BUILD)/scan_top openroad -exit -no_init -threads 1 scripts/scan_shift_sim.tcl
	scripts/scan_shift_sim.sh tiv_top $(OWN_BUILD)/scan_top/tiv_top.v $(OWN_BUILD)/scan_top $(OWN_BUILD)/scan_top \
		$(OWN_BUILD)/scan_top/blocks.v

reset-xsim:
	scripts/reset_xsim.sh $(RTL_ROOT)

# every counter read that APB accepts must find the snapshot stable for the crossing's 10 ns bound
snapshot-read-sim:
	RTL_DIR=$(RTL_ROOT)/rtl scripts/snapshot_read_sim.sh

check-slvt:
	DB=$(DB) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

top-check-slvt:
	DB=$(TOP_DB) openroad -exit -no_init -threads 1 scripts/check_slvt.tcl

# the routed tile's setup with grounded wires on every free corridor track, read from ROUTED_TILE/final.odb
ROUTED_TILE ?= build/tiv_tile

corridor-loading:
	DESIGN=tiv_tile BUILD_DIR=$(ROUTED_TILE) OUT=$(OWN_BUILD)/corridor_loading /usr/bin/time -f '%e s elapsed, %M kB peak' \
		openroad -exit -no_init -threads 1 scripts/corridor_loading.tcl

# tiv_top with the tile netlist and SPEF in every instance, one session for each mode and corner
TOP_NETLIST ?= $(TOP_BUILD)/final.v
TOP_SPEF ?= $(TOP_BUILD)/final.spef
TILE_SPEF ?= build/tiv_tile/views/tiv_tile.spef
OUT ?= $(OWN_BUILD)/flat

flat-timing:
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) OUT=$(OUT) \
		THREADS=$(THREADS) scripts/flat_timing.sh

# every boundary path class of the tile timed with its views and flat, at SS and FF
VIEW_ACCURACY_OUT ?= $(OWN_BUILD)/view_accuracy

.PHONY: view-accuracy
view-accuracy:
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
		VIEWS=$(TOP_VIEWS) OUT=$(VIEW_ACCURACY_OUT) scripts/view_accuracy.sh

# every port path class of the top timed with its hand-off Liberty in a wrapper and flat, at SS and FF
TOP_VIEW_ACCURACY_OUT ?= $(OWN_BUILD)/top_view_accuracy
TOP_VIEW_LIBS ?= $(TOP_HANDOFF)

.PHONY: top-view-accuracy
top-view-accuracy:
	LEVEL=top TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
		VIEWS=$(TOP_VIEW_LIBS) OUT=$(TOP_VIEW_ACCURACY_OUT) scripts/view_accuracy.sh

# each tile's registers, from its clock pin and its view's insertion delay, against the mean arrival at the
# top's own registers, one session a corner; an empty TOLERANCE_PS keeps the script's 30 ps
CLOCK_SKEW_OUT ?= $(OWN_BUILD)/clock_skew
TOLERANCE_PS ?=

.PHONY: clock-skew
clock-skew:
	TOP_DB=$(TOP_DB) TOP_SPEF=$(TOP_SPEF) TOP_VIEWS=$(TOP_VIEWS) OUT=$(CLOCK_SKEW_OUT) THREADS=$(THREADS) \
		scripts/clock_skew.sh $(TOLERANCE_PS)

# full sign-off: every level rebuilt to GDS, the command at each level, then the own checks.
# The tile's flow comes first; then the tile's sign-off and own checks run beside the top's flow,
# and the top's sign-off beside its own checks. Each step leaves a log and a status line, and a
# step whose inputs failed still runs, so that it fails in its turn and is listed.
SIGNOFF_LOGS := build/signoff/make
TILE_SIGNOFF_STEPS := tile-signoff scan-sim reset-xsim snapshot-read-sim check-slvt check-floorplan corridor-loading
TOP_SIGNOFF_STEPS := top-signoff top-scan-sim top-check-slvt top-check-floorplan flat-timing check-monitor-fit clock-skew view-accuracy \
	top-view-accuracy
SIGNOFF_STEPS := tile-flow $(TILE_SIGNOFF_STEPS) top-flow bump-sources $(TOP_SIGNOFF_STEPS)
# the top's drc runs in windows, one job each: about three minutes a window over 394 windows
TOP_SIGNOFF_JOBS := 12

.PHONY: signoff bump-sources $(addprefix so-,$(SIGNOFF_STEPS))

# the bump sources are committed, so the rebuilt grid must give the same file
bump-sources: $(TOP_BUILD)/pdn.odb
	DB=$(TOP_BUILD)/pdn.odb OUT=$(TOP_BUILD)/tiv_top.power.toml openroad -exit -no_init -threads 1 scripts/bump_sources.tcl
	diff -q signoff/tiv_top.power.toml $(TOP_BUILD)/tiv_top.power.toml

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) -k -j 8 $(addprefix so-,$(SIGNOFF_STEPS))
	bash scripts/ci_summary.sh $(SIGNOFF_LOGS) $(SIGNOFF_STEPS) | tee $(SIGNOFF_LOGS)/summary.txt

# STEP_RUN runs a command for a step, with its log and status
STEP_RUN = ( date -u +'start %FT%TZ'; $(2); code=$$?; date -u +'end %FT%TZ'; exit $$code ) \
	> $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status
OWN_DBS := DB=build/tiv_tile/final.odb TOP_DB=$(TOP_BUILD)/final.odb TOP_SCAN_DB=$(TOP_BUILD)/final.odb

so-tile-flow:
	$(call STEP_RUN,tile-flow,$(MAKE) DESIGN=tiv_tile final gds views eco picture tile-handoff-collect)

so-tile-signoff: so-tile-flow
	$(call STEP_RUN,tile-signoff,signoff run signoff/tiv_tile.toml -j $(THREADS) --out build/signoff/tiv_tile.full)

$(addprefix so-,scan-sim reset-xsim snapshot-read-sim check-slvt check-floorplan corridor-loading): so-tile-flow
	$(call STEP_RUN,$(@:so-%=%),$(MAKE) $(@:so-%=%) $(OWN_DBS))

so-top-flow: so-tile-flow
	$(call STEP_RUN,top-flow,$(MAKE) top-synth && $(MAKE) top-views TILE_VIEWS=build/tiv_tile/views && $(MAKE) top-gds top-picture top-handoff-collect)

so-bump-sources: so-top-flow
	$(call STEP_RUN,bump-sources,$(MAKE) bump-sources)

so-top-signoff: so-bump-sources
	$(call STEP_RUN,top-signoff,signoff run signoff/tiv_top.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/tiv_top.full)

$(addprefix so-,top-scan-sim top-check-slvt top-check-floorplan flat-timing check-monitor-fit clock-skew view-accuracy \
	top-view-accuracy): so-top-flow
	$(call STEP_RUN,$(@:so-%=%),$(MAKE) $(@:so-%=%) $(OWN_DBS))

# each view check runs two flat sessions of about 7 GB, so the top's waits for the tile's
so-top-view-accuracy: so-view-accuracy
