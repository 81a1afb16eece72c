NUM_CORES ?= 4
export NUM_CORES

SIGNOFF = signoff run signoff/fbc.toml
RESULTS = build/flow/results/ihp-sg13g2/fbc/base
FINAL = build/flow/results/ihp-sg13g2/fbc/eco
PYTHON ?= python3

.PHONY: all test ci model cases bench mutants coverage synth floorplan place cts route finish eco \
        early check-floorplan check-placed check-routed reset-x sram-reset scan-shift clock-tree eco-test fill-timing \
        strict-antenna density signoff views check-views clean

all: eco views

# MODEL AND CASES
model:
	$(PYTHON) model/test_fbc_model.py

cases:
	$(PYTHON) tests/cases/generate.py

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# FLOW STAGES
synth floorplan place cts route finish:
	scripts/flow_stage.sh $@

# The ECO variant is the signed layout: it repairs the routed database, reroutes it and streams
# the GDS again.
eco: finish
	scripts/eco_stage.sh

# PLACED DATABASE CHECKS
early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb

check-floorplan: place
	openroad -exit -no_splash -python scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb

check-placed: place
	DB=$(RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_placed.tcl

# The layer plan and the core grid again, on the signed layout.
check-routed: eco
	openroad -exit -no_splash -python scripts/check_floorplan.py --config flow/config.mk \
	  --routed $(FINAL)/6_final.odb

# CONTINUOUS INTEGRATION
# The function checks and the flow to placement run side by side (make -j4 ci): the flow takes
# NUM_CORES threads and each sign-off check one job of its own.
test ci: model bench coverage mutants sram-reset early check-floorplan check-placed

# OWN CHECKS
reset-x:
	tests/reset_x/run.sh

sram-reset:
	tests/sram_reset/run.sh

scan-shift: eco
	DB=$(FINAL)/6_final.odb STITCH_LOG=build/flow/logs/ihp-sg13g2/fbc/base/3_1_place_gp_skip_io.log \
	  tests/scan_shift/run.sh

clock-tree: eco
	DB=$(FINAL)/6_final.odb scripts/check_clock_tree.sh

# One buffer resized on the routed database by the ECO stage, which must reroute its nets alone.
eco-test: eco
	tests/eco/run.sh

# METAL FILL
# The fill is in the GDS alone, so sign-off's extraction never sees it. The bound times the layout
# with the fill as grounded shapes in a copy of the database, and fails on a negative slack.
fill-timing: eco
	scripts/fill_timing.sh --odb $(FINAL)/6_final.odb --gds $(FINAL)/6_final.gds --out build/fill_timing \
	  --threads $(NUM_CORES)

# The kit's density rules, with the fill, in a sign-off configuration of their own.
density: eco
	signoff run signoff/fbc-density.toml --only drc --out build/signoff/density

# The kit's antenna deck without the protection of diodes that only a higher metal joins.
strict-antenna: eco
	scripts/strict_antenna.sh $(FINAL)/6_final.gds build/strict_antenna

# SIGN-OFF AND HAND-OFF
# Every check runs, and the target fails at the end if any of them did. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff: eco
	status=0; \
	tests/reset_x/run.sh || status=1; \
	tests/sram_reset/run.sh || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) check-routed || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) fill-timing || status=1; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

views: eco
	FINAL=$(FINAL) scripts/write_views.sh

check-views: views
	FINAL=$(FINAL) VIEWS=build/views PYTHON=$(PYTHON) tests/views/run.sh

clean:
	rm -rf build/flow build/signoff
