SYNTH_SCRIPT := tools/synth.tcl
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# $1 level; for a level built from other sources (an ECO), $2 the output folder and $3 the RTL files
define run_synthesis
@echo "synthesis of $1$(if $2, into $2)"
@mkdir -p $(or $2,$(BUILD)/$1/synth)
@$(call level_env,$1) SYNTH_TOP=$(call design_of,$1) SYNTH_OUT=$(or $2,$(BUILD)/$1/synth) SYNTH_FILES="$(or $3,$($1_VERILOG_FILES))" \
    SYNTH_KEEP="$($1_SYNTH_KEEP)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    gatesyn tools/synth.tcl > $(or $2,$(BUILD)/$1/synth)/synth.log 2>&1 || { tail -20 $(or $2,$(BUILD)/$1/synth)/synth.log; exit 1; }
@grep -h "FLOW-040" $(or $2,$(BUILD)/$1/synth)/synth.log
endef

# $1 level, $2 stage; for a level built from another database (an ECO), $3 the results folder and
# $4 more settings
define run_layout
@echo "$2 of $1$(if $3, in $3)"
@mkdir -p $(or $3,$(BUILD)/$1)/$2
@$(call level_env,$1) $(if $3,RESULTS_DIR=$3) $4 FLOW_STAGE=$2 laypnr -exit flow/lib/run.tcl > $(or $3,$(BUILD)/$1)/$2/$2.log 2>&1 \
    || { tail -30 $(or $3,$(BUILD)/$1)/$2/$2.log; exit 1; }
endef

# $1 DEF, $2 PNG, $3 width in pixels, $4 level, $5 supply nets shown (true or false), $6 a pattern
# file of cells to highlight, $7 placement only, without routing and fill (true, or false if empty)
define draw_layout
@echo "picture $2"
@$(call level_env,$4) PICTURE_DEF=$1 PICTURE_PNG=$2 PICTURE_WIDTH=$3 PICTURE_SUPPLY=$5 PICTURE_CELLS=$6 PICTURE_PLACEMENT=$(or $7,false) QT_QPA_PLATFORM=offscreen \
    openroad -gui -exit -no_splash flow/lib/picture.tcl > $(dir $1)picture.log 2>&1 || { tail -20 $(dir $1)picture.log; exit 1; }
endef

# $1 level, $2 netlist, $3 ports left out of both designs, $4 inputs held at 0
define run_equivalence
@echo "equivalence of $2"
@$(call level_env,$1) EQUIV_DIR=$(BUILD)/$1/equiv EQUIV_NETLIST=$2 EQUIV_STAGES=$(BUILD)/$1/synth/stages \
    EQUIV_RTL="$($1_VERILOG_FILES)" EQUIV_REMOVE_PORTS="$3" EQUIV_HOLD_LOW="$4" \
    tclsh tools/equiv.tcl > $(BUILD)/$1/equiv.log 2>&1 || { tail -30 $(BUILD)/$1/equiv.log; exit 1; }
@grep -h -i "equivalent\|pass" $(BUILD)/$1/equiv.log | tail -3
@touch $(BUILD)/$1/equiv/passed
endef

# $1 level, $2 corner
define write_view
@echo "$2 timing view of $1"
@$(call level_env,$1) $(if $(ECO_DIR),RESULTS_DIR=$(ECO_DIR)) VIEW_CORNER=$2 laypnr -exit flow/lib/views.tcl > $(or $(ECO_DIR),$(BUILD)/$1)/final/views_$2.log 2>&1 \
    || { tail -20 $(or $(ECO_DIR),$(BUILD)/$1)/final/views_$2.log; exit 1; }
endef

# $1 level; a rule that sets ECO_DIR streams the level's layout from that folder instead
define stream_layout
@echo "GDS of $1"
@klayout -zz -r flow/lib/stream.py -rd def_file=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).def -rd out=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).gds \
    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(call sram_lef,$($1_MACROS)) $($1_LEFS))" \
    -rd cells="$(abspath $(SC_GDS) $(call sram_gds,$($1_MACROS)) $($1_GDS))" > $(or $(ECO_DIR),$(BUILD)/$1)/final/stream.log 2>&1 \
    || { tail -20 $(or $(ECO_DIR),$(BUILD)/$1)/final/stream.log; exit 1; }
endef

# The simulator for the project's own check benches.
# $1 file list, $2 top module, $3 seed
simulate = poppy sim -nospecify --threads 2 -f $1 --top $2 --seed $3

# A routed netlist starts from a random register state, as sign-off's gate runs do. The scan flops
# that no reset reaches would otherwise hold unknowns that the bench sees on scan_out.
# $1 file list, $2 top module, $3 seed
simulate_netlist = $(call simulate,$1,$2,$3) -initreg random:$3

# $1 level. A level's $1_FINISH list names the steps after streaming, in this order: sealring (the
# kit's seal ring around the die), metalfill (the project's Metal1 to Metal5 fill, with
# $1_METALFILL_ARGS) and fill (the kit's fill, which works only inside a seal ring; $1_FINISH_SKIP
# names the areas it leaves out). A level without the list is left as streamed.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/$1
define finish_layout
$(if $($1_FINISH),@echo "finish of $1: $($1_FINISH)"
@mv $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_streamed.gds
$(if $(filter sealring,$($1_FINISH)),@read die_x die_y < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).def); \
    $(call kit_klayout,sealring.py) -rd width=$$die_x -rd height=$$die_y -rd input=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_streamed.gds \
    -rd output=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_sealed.gds > $(or $(ECO_DIR),$(BUILD)/$1)/final/sealring.log 2>&1 \
    || { tail -20 $(or $(ECO_DIR),$(BUILD)/$1)/final/sealring.log; exit 1; },@cp $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_streamed.gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_sealed.gds)
$(if $(filter metalfill,$($1_FINISH)),@klayout -zz -r flow/lib/metal_fill.py -rd input=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_sealed.gds \
    -rd output=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds -rd report=$(or $(ECO_DIR),$(BUILD)/$1)/final/metal_fill.rpt $($1_METALFILL_ARGS) \
    > $(or $(ECO_DIR),$(BUILD)/$1)/final/metal_fill.log 2>&1 && test -s $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds \
    || { tail -20 $(or $(ECO_DIR),$(BUILD)/$1)/final/metal_fill.log; echo "metal fill of $1 failed"; exit 1; },@cp $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_sealed.gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds)
$(if $(filter fill,$($1_FINISH)),@$(HEAVY) env $(call kit_klayout,filler.py) $(foreach area,$($1_FINISH_SKIP),-rd $(area)) -rd output_file=$(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).gds \
    $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds > $(or $(ECO_DIR),$(BUILD)/$1)/final/fill.log 2>&1 || { tail -20 $(or $(ECO_DIR),$(BUILD)/$1)/final/fill.log; exit 1; },@cp $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1).gds)
@rm -f $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_streamed.gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_sealed.gds $(or $(ECO_DIR),$(BUILD)/$1)/final/$(call design_of,$1)_metal.gds)
endef
