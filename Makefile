# Arbutus-RSU build

FLOW_HOME ?= /opt/orfs/flow

# Unchanged files keep the dates of their first checkout, so that make
# redoes a stage only when the content of its inputs changed
KEEP_DATES := $(shell python3 scripts/keep_dates.py >&2)
NUM_CORES ?= 8
WORK = build/flow
VIEWS = $(WORK)/views
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it
# must come from the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's makefile names some outputs only as side effects of another
# stage, so it must run serially even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES) \
  RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"
SLICE = $(ORFS) DESIGN_CONFIG=$(abspath flow/rsu_slice/config.mk)
TOP = $(ORFS) DESIGN_CONFIG=$(abspath flow/arbutus_rsu/config.mk)
SLICE_RESULTS = $(abspath $(WORK)/results/asap7/rsu_slice/base)
SLICE_FINAL = $(abspath $(WORK)/results/asap7/rsu_slice/final)
TOP_RESULTS = $(abspath $(WORK)/results/asap7/arbutus_rsu/base)


.PHONY: unit-tests pictures
.PHONY: all synth-slice place-slice cts-slice grt-slice views-slice synth-top place-top \
  check-slice check-top early ci ci-top ci-slice signoff clean

all: place-slice place-top

# Slice

synth-slice:
	$(SLICE) synth

# The CI stage: through global placement, then the placement gate in both
# modes and the floorplan and scan check
place-slice:
	$(SLICE) 3_3_place_gp
	$(MAKE) --no-print-directory check-slice

check-slice:
	$(SLICE) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_func \
	  CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_MODE=func CHECK_SDC=$(abspath flow/rsu_slice/rsu_slice.sdc)
	$(SLICE) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_shift \
	  CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_MODE=shift CHECK_SDC=$(abspath flow/rsu_slice/rsu_slice_shift.sdc)
	python3 scripts/check_floorplan.py rsu_slice $(SLICE_RESULTS)/3_3_place_gp.odb

cts-slice:
	$(SLICE) cts

grt-slice:
	$(SLICE) grt

# Timing views and abstract of the most advanced slice database, the repaired
# one once it exists. Each corner is
# written in a session of its own, from constraints without a driving cell,
# and the three sessions run side by side. The checks at the inputs are
# tables over the input transition, up to the top's 320 ps limit, and the
# clock pin takes the 30 ps that the top's tree gives it at SS (F18: 29 to
# 36 ps).
VIEW_SETTINGS = "VIEW_INPUT_TRANSITIONS=0 40 80 160 320" VIEW_CLOCK_TRANSITION=30
SLICE_VIEW_DB = $(firstword $(wildcard $(SLICE_FINAL)/6_final.odb \
  $(addprefix $(SLICE_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))

views-slice:
	test -n "$(SLICE_VIEW_DB)" || $(MAKE) --no-print-directory place-slice
	$(MAKE) --no-print-directory $(VIEWS)/rsu_slice.lef

$(VIEWS)/rsu_slice.lef: $(SLICE_VIEW_DB) flow/rsu_slice/rsu_slice.sdc flow/rsu_slice/rsu_slice_flow.sdc flow/scripts/write_views.tcl
	@test -n "$(SLICE_VIEW_DB)" || { echo "views-slice: no slice database yet"; exit 1; }
	mkdir -p $(VIEWS)
	grep -v set_driving_cell flow/rsu_slice/rsu_slice.sdc > $(VIEWS)/rsu_slice_views.sdc
	sed '1,/^source/d' flow/rsu_slice/rsu_slice_flow.sdc >> $(VIEWS)/rsu_slice_views.sdc
	pids=; for corner in slow fast typical; do \
	  $(SLICE) NUM_CORES=2 run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(abspath $(VIEWS))/rsu_slice_views.sdc \
	    VIEW_SPEF=$(dir $(SLICE_VIEW_DB))6_final.spef VIEW_DIR=$(abspath $(VIEWS)) $(VIEW_SETTINGS) VIEW_ROUTE_COPY=1 \
	    VIEW_TREE=$(if $(filter 3_%,$(notdir $(SLICE_VIEW_DB))),0,1) > $(VIEWS)/views_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^Views:" $(VIEWS)/views_*.out; test $$failed = 0

# Top

synth-top: views-slice
	$(TOP) synth

# The top is checked once legal, since global placement leaves cells over the
# slices
place-top: synth-top
	$(TOP) place
	$(MAKE) --no-print-directory check-top

check-top:
	$(TOP) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_func \
	  CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=func CHECK_SDC=$(abspath flow/arbutus_rsu/arbutus_rsu.sdc)
	$(TOP) run RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_shift \
	  CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_MODE=shift CHECK_SDC=$(abspath flow/arbutus_rsu/arbutus_rsu_shift.sdc)
	python3 scripts/check_floorplan.py arbutus_rsu $(TOP_RESULTS)/3_place.odb

# Sign-off's constraint and tap checks before routing: the placed slice, and
# the top's synthesized netlist
early:
	$(MAKE) --no-print-directory place-slice
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/rsu_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/arbutus_rsu.toml --early $(TOP_RESULTS)/1_2_yosys.v

# The test command of the repository. The unit tests, the two sign-off runs
# and the flow are independent, so they run side by side, each with its output
# held until it ends.
CI_CHECKS = lock,design,bench,mutants,coverage

ci:
	signoff lock
	$(MAKE) --no-print-directory -j4 --output-sync=target unit-tests ci-top ci-slice early

ci-top:
	signoff run signoff/arbutus_rsu.toml --only $(CI_CHECKS) --out build/signoff/ci_arbutus_rsu

ci-slice:
	signoff run signoff/rsu_slice.toml --only $(CI_CHECKS) --out build/signoff/ci_rsu_slice

# Model and unit tests
unit-tests:
	python3 -m pytest -q tests/test_model.py tests/test_swept_accuracy.py
	python3 tests/fp/run_fp_tests.py
	python3 tests/lane/run_lane.py
	python3 tests/slice/run_slice_tests.py
	python3 tests/top/run_smoke.py

# Layout pictures for runs/img: both levels as placed, and both levels routed
PICTURE_TOP_VARIANT ?= final
# from the flow's own final report, reduced with ImageMagick
pictures:
	mkdir -p build/pictures
	PICTURE_DB=$(SLICE_RESULTS)/3_place.odb PICTURE_BOXES=build/pictures/slice.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_DB=build/pictures/slice PICTURE_BOXES=build/pictures/slice.boxes PICTURE_PNG=runs/img/rsu_slice_placed.png \
	  PICTURE_WIDTH=500 PICTURE_HEIGHT=440 klayout -zz -r scripts/layout_picture.py
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_BOXES=build/pictures/top.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	PICTURE_DB=build/pictures/top PICTURE_BOXES=build/pictures/top.boxes PICTURE_PNG=runs/img/arbutus_rsu_placed.png \
	  klayout -zz -r scripts/layout_picture.py
	convert $(WORK)/reports/asap7/rsu_slice/final/final_routing.webp.png -resize 420x -colors 48 \
	  runs/img/rsu_slice_routed.png
	convert $(WORK)/reports/asap7/arbutus_rsu/$(PICTURE_TOP_VARIANT)/final_routing.webp.png -resize 640x -colors 48 \
	  runs/img/arbutus_rsu_routed.png

# Stages run by name, for a restart from the stage that changed
slice-%:
	$(SLICE) $*

top-%:
	$(TOP) $*

# The full rebuild and sign-off: both levels to GDS, then the sign-off command
# at each level and the project's own checks, in the order listed. Every check
# runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) --no-print-directory slice-finish
	$(MAKE) --no-print-directory repair-slice
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory top-finish
	$(MAKE) --no-print-directory repair-top
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) eco-revision

# The ECO revision starts from the signed-off databases and their parasitics
eco-revision: signoff-slice signoff-top
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory eco-views-slice
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory -k signoff-slice-eco signoff-top-eco $(ECO_CHECKS)

signoff-slice-eco:
	python3 scripts/eco_config.py --check --name $(ECO_NAME)
	signoff run signoff/rsu_slice_eco$(ECO_NAME).toml

signoff-top-eco:
	python3 scripts/eco_config.py --check --name $(ECO_NAME)
	signoff run signoff/arbutus_rsu_eco$(ECO_NAME).toml

SIGNOFF_CHECKS = signoff-slice signoff-top scan-shift four-state flat-timing utilization vt-share idle-power
.PHONY: $(SIGNOFF_CHECKS) eco-revision signoff-slice-eco signoff-top-eco

# The revision's own SLVT share, idle power and flat timing with the clock
# through both levels, on the last round of each level and its sign-off run
ECO_CHECKS = flat-timing-eco vt-share-eco idle-power-eco
ECO_SLICE_FINAL = $(WORK)/results/asap7/rsu_slice/$(ECO_VARIANT)/6_final.odb
ECO_TOP_FINAL = $(WORK)/results/asap7/arbutus_rsu/$(ECO_VARIANT)/6_final.odb
.PHONY: $(ECO_CHECKS)

flat-timing-eco:
	python3 scripts/flat_timing.py --top-signoff build/signoff/arbutus_rsu_eco$(ECO_NAME) \
	  --slice-signoff build/signoff/rsu_slice_eco$(ECO_NAME) --out build/flat_eco$(ECO_NAME)

vt-share-eco:
	python3 scripts/vt_share.py --slice $(ECO_SLICE_FINAL) --top $(ECO_TOP_FINAL)

idle-power-eco:
	python3 scripts/idle_power.py --slice $(ECO_SLICE_FINAL) --top $(ECO_TOP_FINAL) --build build/power_eco$(ECO_NAME)

signoff-slice:
	signoff run signoff/rsu_slice.toml

signoff-top:
	signoff run signoff/arbutus_rsu.toml

scan-shift:
	python3 scripts/scan_shift.py --level rsu_slice --netlist $(SLICE_FINAL)/6_final.v
	python3 scripts/scan_shift.py --level arbutus_rsu --netlist $(TOP_FINAL)/6_final.v \
	  --slice-netlist $(SLICE_FINAL)/6_final.v

four-state:
	python3 scripts/four_state.py

# Flat timing of the whole hierarchy and the clock measured through both
# levels, from the sign-off run's netlists and parasitics
flat-timing:
	python3 scripts/flat_timing.py --out build/flat

# Utilization of each partition and the spine, the SLVT share of cells, and
# idle standard-cell power against full load, on the final databases
utilization:
	python3 scripts/utilization.py

vt-share:
	python3 scripts/vt_share.py

idle-power:
	python3 scripts/idle_power.py

# Timing ECO rounds on the routed databases. The frozen flow and constraints
# stay as they are, and a round's constraints are a copy with the patches of
# eco/ECO_NAME applied. A round starts from a routed database with the
# parasitics that sign-off extracted from it, and is written as a flow variant
# up to its final report and GDS.
ECO_NAME ?= 940
ECO_SOURCES = build/eco/$(ECO_NAME)
ECO_VARIANT ?= eco$(ECO_NAME)
ECO_SIGNOFF_SLICE ?= build/signoff/rsu_slice
ECO_SIGNOFF_TOP ?= build/signoff/arbutus_rsu
TOP_FINAL = $(abspath $(WORK)/results/asap7/arbutus_rsu/final)

.PHONY: eco-sources eco-slice eco-views-slice eco-top repair-slice repair-top

eco-sources:
	rm -rf $(ECO_SOURCES)/flow
	mkdir -p $(ECO_SOURCES)
	cp -r flow $(ECO_SOURCES)/
	for patch in $(wildcard eco/$(ECO_NAME)/*.patch); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done

# eco_round LEVEL ORFS-COMMAND FROM VARIANT SIGNOFF-FOLDER SETUP-MARGIN-PS
define eco_round
	$(2) FLOW_VARIANT=$(4) FLOW_SDC_DIR=$(abspath $(ECO_SOURCES))/flow/$(1) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_round.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START_DB=$(abspath $(WORK))/results/asap7/$(1)/$(3)/6_final.odb \
	  ECO_SDC=$(abspath $(ECO_SOURCES))/flow/$(1)/$(1)_flow.sdc \
	  ECO_SPEF_SLOW=$(abspath $(5))/parasitics/SS.spef ECO_SPEF_FAST=$(abspath $(5))/parasitics/FF.spef \
	  ECO_SETUP_MARGIN=$(6)
	cp $(WORK)/results/asap7/$(1)/$(4)/6_1_fill.sdc $(WORK)/results/asap7/$(1)/$(4)/5_route.sdc
	$(2) FLOW_VARIANT=$(4) FLOW_SDC_DIR=$(abspath $(ECO_SOURCES))/flow/$(1) do-6_final.sdc do-6_report do-gds
endef

# Two rounds on the slice. Every net is routed again in a round, which moved
# the first round's worst path by 27 ps at 940 ps (runs/sixth_pass.rst), so
# the second starts from the first with sign-off's extraction of it and aims
# 20 ps above zero.
eco-slice: eco-sources
	$(call eco_round,rsu_slice,$(SLICE),final,$(ECO_VARIANT)_1,$(ECO_SIGNOFF_SLICE),5)
	signoff run signoff/rsu_slice_eco$(ECO_NAME).toml -D round=$(ECO_VARIANT)_1 --only parasitics \
	  --out build/signoff/rsu_slice_$(ECO_VARIANT)_1
	$(call eco_round,rsu_slice,$(SLICE),$(ECO_VARIANT)_1,$(ECO_VARIANT),build/signoff/rsu_slice_$(ECO_VARIANT)_1,20)

# The revised slice's views, timed against the revision's constraints
ECO_VIEWS = $(ECO_SOURCES)/views
ECO_SLICE_DB = $(abspath $(WORK))/results/asap7/rsu_slice/$(ECO_VARIANT)

eco-views-slice:
	mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $(ECO_SOURCES)/flow/rsu_slice/rsu_slice.sdc > $(ECO_VIEWS)/rsu_slice_views.sdc
	sed '1,/^source/d' $(ECO_SOURCES)/flow/rsu_slice/rsu_slice_flow.sdc >> $(ECO_VIEWS)/rsu_slice_views.sdc
	pids=; for corner in slow fast typical; do \
	  $(SLICE) NUM_CORES=2 FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DB=$(ECO_SLICE_DB)/6_final.odb \
	    VIEW_SDC=$(abspath $(ECO_VIEWS))/rsu_slice_views.sdc VIEW_SPEF=$(ECO_SLICE_DB)/6_final.spef \
	    VIEW_DIR=$(abspath $(ECO_VIEWS)) VIEW_TREE=1 $(VIEW_SETTINGS) VIEW_ROUTE_COPY=1 > $(ECO_VIEWS)/views_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^Views:" $(ECO_VIEWS)/views_*.out; test $$failed = 0

# The top's rounds start from the frozen revision's final database and read
# the revised slice. As on the slice, the first round's estimate (+5.2 ps)
# came out at -48.2 ps at sign-off (G1, runs/eighth_pass.rst), so a second
# round starts from it with sign-off's extraction and aims 20 ps above zero.
ECO_TOP = $(TOP) VIEW_DIR=$(abspath $(ECO_VIEWS)) ADDITIONAL_GDS=$(ECO_SLICE_DB)/6_final.gds

eco-top: eco-sources
	$(call eco_round,arbutus_rsu,$(ECO_TOP),final,$(ECO_VARIANT)_1,$(ECO_SIGNOFF_TOP),5)
	signoff run signoff/arbutus_rsu_eco$(ECO_NAME).toml -D round=$(ECO_VARIANT)_1 --only parasitics \
	  --out build/signoff/arbutus_rsu_$(ECO_VARIANT)_1
	$(call eco_round,arbutus_rsu,$(ECO_TOP),$(ECO_VARIANT)_1,$(ECO_VARIANT),build/signoff/arbutus_rsu_$(ECO_VARIANT)_1,20)

# Repair after detailed routing in the frozen slice: one round of the ECO
# script at the frozen constraints, on sign-off's extraction of the routed
# slice, written as the variant final. Some lane nets route more than twice
# as slow as the global route's estimate (S15: 330.9 ps of slew against
# 144.6 ps estimated), which only extracted wires show. The round also splits
# the clock leaves that reach farther than 40 um (flow/scripts/clock_split.tcl).
repair-slice: ECO_NAME = 980
repair-slice: eco-sources
	signoff run signoff/rsu_slice.toml -D variant=base --only parasitics --out build/signoff/rsu_slice_base
	$(call eco_round,rsu_slice,$(SLICE) ECO_CLOCK_SPLIT=1 CLOCK_LEAF_REACH_UM=40,base,final,build/signoff/rsu_slice_base,10)

# Repair after detailed routing in the frozen revision: one round of the same
# script on the routed top at the frozen constraints (there is no eco/980),
# with sign-off's extraction of the routed top, written as the variant final.
# It also tunes the clock leaves on that extraction (flow/scripts/clock_tune.tcl).
# The spine's long nets route 40 to 100% slower than the global route's
# estimate, which only extracted wires show (runs/sixth_pass.rst).
#
# Every net is routed again in a round, which moved T18's worst paths by
# about 40 ps (T18-r1: +20.2 ps estimated, -23.0 ps at sign-off), so each
# later round starts from the one before with sign-off's extraction of it.
# The second gives the long buffer chain of the core reset, on which T18-r1
# missed, an express trunk (flow/scripts/express_chains.tcl), tunes the clock
# leaves again with a reach of 39 um for strays (T18-r1's one clock slew miss
# was a register 39.9 um from its leaf), splits the port nets beside the
# centre channel and gives the output ports that it cannot split stronger
# drivers (flow/scripts/port_repeaters.tcl), and aims 10 ps above zero for
# hold. The third also moves registers whose clock pin sees more than 55 ps
# of slew and aims 15 ps above zero for hold (runs/sixteenth_pass.rst). Its
# run that kept the clock nets' wires (ECO_KEEP_CLOCK_WIRES) was stopped in
# a hold repair three times slower than this one's.
REPAIR_TOP_2 = ECO_EXPRESS=1 ECO_CLOCK_TUNE=1 ECO_PORT_REPEATERS=1 CLOCK_STRAY_UM=39 ECO_HOLD_MARGIN=10
REPAIR_TOP_3 = ECO_EXPRESS=1 ECO_CLOCK_TUNE=1 ECO_PORT_REPEATERS=1 CLOCK_STRAY_UM=39 CLOCK_STRAY_SLEW=55 \
  ECO_HOLD_MARGIN=15
repair-top: ECO_NAME = 980
repair-top: eco-sources
	signoff run signoff/arbutus_rsu.toml -D variant=base --only parasitics --out build/signoff/arbutus_rsu_base
	$(call eco_round,arbutus_rsu,$(TOP) ECO_CLOCK_TUNE=1,base,repair_1,build/signoff/arbutus_rsu_base,20)
	signoff run signoff/arbutus_rsu.toml -D variant=repair_1 --only parasitics --out build/signoff/arbutus_rsu_repair_1
	$(call eco_round,arbutus_rsu,$(TOP) $(REPAIR_TOP_2),repair_1,repair_2,build/signoff/arbutus_rsu_repair_1,20)
	signoff run signoff/arbutus_rsu.toml -D variant=repair_2 --only parasitics --out build/signoff/arbutus_rsu_repair_2
	$(call eco_round,arbutus_rsu,$(TOP) $(REPAIR_TOP_3),repair_2,final,build/signoff/arbutus_rsu_repair_2,20)

# Hand-off views for chip integration, one folder for each revision and level
# (build/handoff/REVISION/LEVEL) with a manifest in each revision's folder.
# Layout and netlist come from the level's final database, the parasitics from
# its sign-off run, and the Liberty views and abstract are written here on
# those parasitics, the top's with the slice views of its own revision. The
# 940 ps revision's constraints are the copy that make eco-sources patched.
HANDOFF = build/handoff
HANDOFF_REVISIONS ?= 980 940
HANDOFF_LEVELS ?= rsu_slice arbutus_rsu
HANDOFF_SESSIONS ?= 2

# Flow variant, sign-off run and constraints of each revision
HANDOFF_VARIANT_rsu_slice_980 ?= final
HANDOFF_VARIANT_arbutus_rsu_980 ?= final
HANDOFF_VARIANT_rsu_slice_940 ?= eco940
HANDOFF_VARIANT_arbutus_rsu_940 ?= eco940
HANDOFF_SIGNOFF_rsu_slice_980 ?= build/signoff/rsu_slice
HANDOFF_SIGNOFF_arbutus_rsu_980 ?= build/signoff/arbutus_rsu
HANDOFF_SIGNOFF_rsu_slice_940 ?= build/signoff/rsu_slice_eco940
HANDOFF_SIGNOFF_arbutus_rsu_940 ?= build/signoff/arbutus_rsu_eco940
HANDOFF_CONSTRAINTS_980 ?= flow
HANDOFF_CONSTRAINTS_940 ?= build/eco/940/flow

.PHONY: handoff handoff-level handoff-manifest

handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	  for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory handoff-level HANDOFF_REVISION=$$revision HANDOFF_LEVEL=$$level || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory handoff-manifest HANDOFF_REVISION=$$revision || exit 1; \
	done

HANDOFF_DIR = $(HANDOFF)/$(HANDOFF_REVISION)
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(abspath $(HANDOFF))/work/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_DB = $(WORK)/results/asap7/$(HANDOFF_LEVEL)/$(HANDOFF_VARIANT_$(HANDOFF_LEVEL)_$(HANDOFF_REVISION))
HANDOFF_RUN = $(HANDOFF_SIGNOFF_$(HANDOFF_LEVEL)_$(HANDOFF_REVISION))
HANDOFF_SDC = $(HANDOFF_CONSTRAINTS_$(HANDOFF_REVISION))/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)
HANDOFF_PATCHES = $(wildcard eco/$(HANDOFF_REVISION)/*.patch)
HANDOFF_SLICE_VIEWS = $(foreach corner,slow fast typical,$(HANDOFF_DIR)/rsu_slice/rsu_slice_$(corner).lib)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_DB)/6_final.,odb gds v) $(HANDOFF_RUN)/layout/final.v \
  $(foreach corner,SS FF TT,$(HANDOFF_RUN)/parasitics/$(corner).spef) \
  $(addprefix $(HANDOFF_SDC),.sdc _shift.sdc _flow.sdc) \
  $(if $(filter arbutus_rsu,$(HANDOFF_LEVEL)),$(HANDOFF_SLICE_VIEWS))
HANDOFF_FLOW = $(if $(filter rsu_slice,$(HANDOFF_LEVEL)),$(SLICE),$(TOP)) WORK_HOME=$(HANDOFF_WORK)
HANDOFF_NOTE = printf '  %-22s %s\n'

handoff-level:
	@echo "Hand-off: $(HANDOFF_LEVEL) at $(HANDOFF_REVISION) ps from $(HANDOFF_DB)"
	@test -n "$(HANDOFF_VARIANT_$(HANDOFF_LEVEL)_$(HANDOFF_REVISION))" -a -n "$(HANDOFF_RUN)" || \
	  { echo "handoff: no database or sign-off run named for $(HANDOFF_LEVEL) at $(HANDOFF_REVISION)"; exit 1; }

# Check the inputs
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; test $$missing = 0
	@cmp -s $(HANDOFF_DB)/6_final.v $(HANDOFF_RUN)/layout/final.v || \
	  { echo "handoff: $(HANDOFF_RUN) signed off another netlist than $(HANDOFF_DB)/6_final.v"; exit 1; }
	@set -e; if [ -n "$(HANDOFF_PATCHES)" ]; then \
	  patched=$(abspath $(HANDOFF))/work/$(HANDOFF_REVISION)/patched; \
	  rm -rf $$patched; mkdir -p $$patched; cp -r flow $$patched/; \
	  for patch in $(HANDOFF_PATCHES); do patch -s -p1 -d $$patched < $$patch; done; \
	  for suffix in .sdc _shift.sdc _flow.sdc; do \
	    cmp -s $$patched/flow/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)$$suffix $(HANDOFF_SDC)$$suffix || \
	      { echo "handoff: $(HANDOFF_SDC)$$suffix is not flow/ with eco/$(HANDOFF_REVISION)'s patches; run make eco-sources"; exit 1; }; \
	  done; \
	fi

# Copy layout, netlist, parasitics and constraints
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	cp $(HANDOFF_DB)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds
	cp $(HANDOFF_DB)/6_final.v $(HANDOFF_OUT)/$(HANDOFF_LEVEL).v
	for corner in SS FF TT; do \
	  cp $(HANDOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_SDC).sdc $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_func.sdc
	cp $(HANDOFF_SDC)_shift.sdc $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_shift.sdc

# Write the Liberty views and the abstract, HANDOFF_SESSIONS corners at a time
	grep -v set_driving_cell $(HANDOFF_SDC).sdc > $(HANDOFF_WORK)/views.sdc
	sed '1,/^source/d' $(HANDOFF_SDC)_flow.sdc >> $(HANDOFF_WORK)/views.sdc
	$(if $(filter arbutus_rsu,$(HANDOFF_LEVEL)),cp $(HANDOFF_SLICE_VIEWS) $(HANDOFF_WORK)/)
	@pids=; failed=0; for pair in slow:SS fast:FF typical:TT; do \
	  corner=$${pair%:*}; \
	  echo "Hand-off: $(HANDOFF_LEVEL) $$corner corner, log in $(HANDOFF_WORK)/views_$$corner.out"; \
	  $(HANDOFF_FLOW) NUM_CORES=2 run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(abspath $(HANDOFF_DB))/6_final.odb VIEW_SDC=$(HANDOFF_WORK)/views.sdc \
	    VIEW_SPEF=$(abspath $(HANDOFF_RUN))/parasitics/$${pair#*:}.spef VIEW_DIR=$(HANDOFF_WORK) VIEW_TREE=1 \
	    $(VIEW_SETTINGS) VIEW_ROUTE_COPY=0 > $(HANDOFF_WORK)/views_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	  if [ $$(echo $$pids | wc -w) -ge $(HANDOFF_SESSIONS) ]; then \
	    for pid in $$pids; do wait $$pid || failed=1; done; pids=; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^Views:" $(HANDOFF_WORK)/views_*.out; test $$failed = 0
	cp $(foreach corner,slow fast typical,$(HANDOFF_WORK)/$(HANDOFF_LEVEL)_$(corner).lib) \
	  $(HANDOFF_WORK)/$(HANDOFF_LEVEL).lef $(HANDOFF_OUT)/

# Note what each file was made from
	@database=$(HANDOFF_DB)/6_final; run=$(HANDOFF_RUN); level=$(HANDOFF_LEVEL); \
	verdict=$$(sed -n 's/^ *"verdict": *"\([A-Z]*\)".*/\1/p' $$run/report.json 2>/dev/null | head -1); \
	slices=; merged=; if [ $$level = arbutus_rsu ]; then \
	  slices=", with the slice views of this revision"; merged=", with the slices' layout merged by the flow"; \
	fi; \
	{ \
	  echo "$$level: flow variant $(notdir $(HANDOFF_DB)), sign-off run $$run (verdict $${verdict:-none, no report})"; \
	  echo "  database $$database.odb, sha256 $$(sha256sum $$database.odb | cut -c1-16)"; \
	  $(HANDOFF_NOTE) $$level/$$level.gds "$$database.gds$$merged"; \
	  $(HANDOFF_NOTE) $$level/$$level.v "$$database.v, the netlist that sign-off ran on"; \
	  for corner in SS FF TT; do \
	    $(HANDOFF_NOTE) $$level/$${level}_$$corner.spef "$$run/parasitics/$$corner.spef, sign-off's extraction"; \
	  done; \
	  $(HANDOFF_NOTE) $$level/$${level}_func.sdc "$(HANDOFF_SDC).sdc, functional mode"; \
	  $(HANDOFF_NOTE) $$level/$${level}_shift.sdc "$(HANDOFF_SDC)_shift.sdc, scan shift mode"; \
	  for pair in slow:SS fast:FF typical:TT; do \
	    $(HANDOFF_NOTE) $$level/$${level}_$${pair%:*}.lib \
	      "write_views.tcl on the database, $${pair%:*} corner, $${pair#*:} parasitics$$slices"; \
	  done; \
	  $(HANDOFF_NOTE) $$level/$$level.lef "write_views.tcl on the database, abstract"; \
	} > $(HANDOFF_WORK)/manifest.txt
	@ls -l $(HANDOFF_OUT)

handoff-manifest:
	@{ \
	  echo "Arbutus-RSU hand-off views, $(HANDOFF_REVISION) ps revision"; \
	  echo "Written by make handoff at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow eco || echo ' with local changes in flow/ or eco/'), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  for level in rsu_slice arbutus_rsu; do \
	    cat $(abspath $(HANDOFF))/work/$(HANDOFF_REVISION)/$$level/manifest.txt 2>/dev/null || echo "$$level: not written"; \
	    echo; \
	  done; \
	  echo "Corners: slow is the kit's WC libraries with SS parasitics, fast BC with FF, typical TC with TT."; \
	  echo "Liberty: the checks at the inputs are tables over the input transition, with on-chip variation"; \
	  echo "added ($(subst ",,$(VIEW_SETTINGS)), in ps)."; \
	  echo "Layout: the SRAM fakeram_256x128 is an empty cell of the kit's abstract."; \
	  echo "Constraints: they source the sign-off command's sdc.tcl for at_mean_arrival."; \
	} > $(HANDOFF_DIR)/manifest.txt
	@echo "Hand-off: wrote $(HANDOFF_DIR)"
	@find $(HANDOFF_DIR) -type f -printf '%12s  %p\n' | sort -k2

clean:
	rm -rf $(WORK)
