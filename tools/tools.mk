# ============================================================================
# tools.mk: tool commands, synthesis and place-and-route calls
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# One run takes 8 threads, or 4 each when the levels run side by side
THREADS ?= 8

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null | tail -1)

# Libraries for synthesis
# Slow corner only, standard cells ahead of macros (the first sets the units).
# Synthesis maps to LVT and RVT with LVT flops. SLVT is left to the repairs
# of the flow, which swap only where timing needs it.
KIT_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT   = LVT RVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS  = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_128x64.lib

# Flops become scan flops after the floorplan, which exist only for DFFHQN,
# so every other flop and latch is barred, and RVT flops too.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                 DHL* DLL* DFFHQN*_ASAP7_75t_R
SYNTH_EFFORT  ?= medium

# Each level is built flat: the lanes are hard blocks at the top, and inside a
# level no module border has been seen to help timing. A module named here
# keeps its ports.
SYNTH_KEEP_MODULES ?=

# synthesize: top, netlist, report folder, sources, SDC, libraries, black boxes
define synthesize
	mkdir -p $(dir $(2)) $(3)
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_REPORTS='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_SDC='$(5)' SYNTH_LIBS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_INCLUDE='$(ROOT)/rtl' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' SYNTH_SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	SYNTH_STAGES='$(3)/stages' \
	$(GATESYN) --run-record $(3)/run.json $(ROOT)/tools/synth.tcl > $(3)/synth.log 2>&1
endef

# Place and route
# The stock flow runs on laypnr with the netlist of synthesis. The platform
# sets DONT_USE_CELLS itself, so the list goes on the command line. Plain
# flops and DFFHQx4, which has no scan twin, stay barred after the swap, and
# RVT and SLVT scan flops too, or the repairs swap the LVT flops for leakage.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFHQN* DFFASRHQN* \
               SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# Clock tree options
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. A
# bound of 20 ps keeps the registers on port paths near the mean arrival,
# which sign-off checks. Sink slew is held to 70 ps at the slow corner, so
# that it stays below sign-off's 60 ps at the typical one.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_sink_slew 70
PNR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
      OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SIGNOFF_MODE=func \
      DONT_USE_CELLS='$(PNR_DONT_USE)' CTS_ARGS='$(PNR_CTS_ARGS)'

# write_def: database, DEF
define write_def
	STAGE_DB='$(1)' STAGE_DEF='$(2)' $(LAYPNR) -exit $(ROOT)/flow/common/write_def.tcl > $(2).log 2>&1
endef

# picture: DEF, extra LEFs, PNG, microns per pixel (laypnr draws none)
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(1)' PICTURE_LEFS='$(2)' PICTURE_PNG='$(3)' \
	PICTURE_RESOLUTION='$(4)' $(OPENROAD) -exit $(ROOT)/flow/common/picture.tcl > $(3).log 2>&1
endef

# grt_overflow: global route log
# Shell text giving the gcell edges short of tracks after the router's last
# word on congestion. It counts overflow against the layers' adjusted
# capacity, and says "all have free tracks" when none is short of real ones.
grt_overflow = "$$(grep -E 'Overflow: [0-9]+ tracks on [0-9]+ gcell edges, [0-9]+ edges short|GRT-9010\].*all have free tracks' $(1) \
    | tail -1 | sed -E 's/.*, ([0-9]+) edges short.*/\1/; s/.*all have free tracks.*/0/')"
