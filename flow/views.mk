# Langen-ZAE hand-off views

# Each openroad session runs on one thread, so 'make -j2 views' uses two.
VIEWS_OUT     := $(CURDIR)/build/views/handoff
VIEWS_WORK    := $(CURDIR)/build/views/work
VIEWS_ODB     := $(ORFS_RESULTS)/6_final.odb
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES   := func shift
VIEWS_INPUTS   = $(VIEWS_ODB) $(ORFS_WORK)/views.done scripts/write_views.tcl
VIEWS_TIMING   = flow/zae.sdc flow/grade.tcl
VIEWS_ENV      = ZAE_VIEWS_ODB=$(VIEWS_ODB) ZAE_VIEWS_OUT=$(VIEWS_OUT) ZAE_VIEWS_WORK=$(VIEWS_WORK)
VIEWS_WRITE    = $(VIEWS_ENV) openroad -no_splash -no_init -threads 1 -exit scripts/write_views.tcl
VIEWS_READ     = $(VIEWS_ENV) openroad -no_splash -no_init -threads 1 -exit scripts/read_views.tcl
VIEWS_STA      = $(VIEWS_ENV) sta -no_init -no_splash -threads 1 -exit scripts/read_views.tcl

VIEWS_SPEF  := $(VIEWS_CORNERS:%=$(VIEWS_OUT)/zae_%.spef)
VIEWS_LIB   := $(VIEWS_CORNERS:%=$(VIEWS_OUT)/zae_%.lib)
VIEWS_SDC   := $(VIEWS_MODES:%=$(VIEWS_OUT)/zae_%.sdc)
VIEWS_CELL  := $(VIEWS_OUT)/zae.lef $(VIEWS_OUT)/zae.v $(VIEWS_OUT)/zae.pg.v
VIEWS_ITEMS := $(VIEWS_CORNERS:%=model_%) $(VIEWS_CORNERS:%=parasitics_%) shift supplies gds
VIEWS_READS := $(VIEWS_ITEMS:%=$(VIEWS_WORK)/read_%.txt)

.PHONY: views

views: $(VIEWS_OUT)/read_back.log

# Copy the GDS, which holds the SRAMs' layout
$(VIEWS_OUT)/zae.gds: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlists
$(VIEWS_CELL) &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	ZAE_VIEWS_STEP=abstract $(VIEWS_WRITE) > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; rm -f $(VIEWS_CELL); exit 1; }
	@grep '^views:' $(VIEWS_WORK)/abstract.log

# Extract each corner as sign-off does
$(VIEWS_SPEF): $(VIEWS_OUT)/zae_%.spef: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	ZAE_VIEWS_STEP=spef ZAE_VIEWS_CORNER=$* $(VIEWS_WRITE) > $(VIEWS_WORK)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/spef_$*.log; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/spef_$*.log

# Model each corner in a session of its own, with the grade derates of its role
$(VIEWS_LIB): $(VIEWS_OUT)/zae_%.lib: $(VIEWS_OUT)/zae_%.spef $(VIEWS_INPUTS) $(VIEWS_TIMING)
	ZAE_VIEWS_STEP=liberty ZAE_VIEWS_CORNER=$* $(VIEWS_WRITE) > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$*.log; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/liberty_$*.log

# Write each mode's constraints as sign-off reads them at the slow corner
$(VIEWS_SDC): $(VIEWS_OUT)/zae_%.sdc: $(VIEWS_OUT)/zae_ss_100C_1v60.spef $(VIEWS_INPUTS) $(VIEWS_TIMING)
	ZAE_VIEWS_STEP=sdc ZAE_VIEWS_MODE=$* $(VIEWS_WRITE) > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/sdc_$*.log

# Read every view back once
$(VIEWS_WORK)/read_model_%.txt: $(VIEWS_OUT)/zae_%.lib $(VIEWS_OUT)/zae.lef $(VIEWS_OUT)/zae_func.sdc scripts/read_views.tcl
	ZAE_READ_ITEM=model_$* ZAE_READ_CORNER=$* $(VIEWS_READ) > $(VIEWS_WORK)/read_model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_model_$*.log; rm -f $@; exit 1; }

$(VIEWS_WORK)/read_parasitics_%.txt: $(VIEWS_OUT)/zae_%.spef $(VIEWS_OUT)/zae_%.lib $(VIEWS_OUT)/zae.v $(VIEWS_OUT)/zae_func.sdc scripts/read_views.tcl
	ZAE_READ_ITEM=parasitics_$* ZAE_READ_CORNER=$* $(VIEWS_STA) > $(VIEWS_WORK)/read_parasitics_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_parasitics_$*.log; rm -f $@; exit 1; }

$(VIEWS_WORK)/read_shift.txt: $(VIEWS_OUT)/zae_ss_100C_1v60.spef $(VIEWS_OUT)/zae_ss_100C_1v60.lib $(VIEWS_OUT)/zae.v $(VIEWS_OUT)/zae_shift.sdc scripts/read_views.tcl
	ZAE_READ_ITEM=shift $(VIEWS_STA) > $(VIEWS_WORK)/read_shift.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_shift.log; rm -f $@; exit 1; }

$(VIEWS_WORK)/read_supplies.txt: $(VIEWS_CELL) scripts/read_views.tcl
	ZAE_READ_ITEM=supplies $(VIEWS_READ) > $(VIEWS_WORK)/read_supplies.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_supplies.log; rm -f $@; exit 1; }

$(VIEWS_WORK)/read_gds.txt: $(VIEWS_OUT)/zae.gds scripts/read_views.tcl
	ZAE_READ_ITEM=gds $(VIEWS_READ) > $(VIEWS_WORK)/read_gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_gds.log; rm -f $@; exit 1; }

# Gather the read-back notes
$(VIEWS_OUT)/read_back.log: $(VIEWS_READS)
	{ echo "Langen-ZAE hand-off views, read back"; \
	  echo "database $(VIEWS_ODB)"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ', with local changes')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  cat $(VIEWS_READS); } > $@
	@cat $@
