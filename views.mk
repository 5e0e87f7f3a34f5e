# Hand-off views of a finished database
# VIEWS_DB names the database, and its views go to a views folder beside it.
# The database is taken as it is: these rules never run a flow stage.
VIEWS_DB      ?= $(BUILD)/final.odb
VIEWS_ECO_DB  ?= build/$(DESIGN)_eco/final.odb
VIEWS_GDS     ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR     ?= $(dir $(VIEWS_DB))views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_SCRIPTS := flow/setup.tcl flow/pin_order.tcl flow/views_layout.tcl flow/views_sdc.tcl flow/views_corner.tcl

VIEWS_OPENROAD = env FLOW_BUILD=$(dir $(VIEWS_DB)) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	NUM_CORES=$(VIEWS_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
# Each session's time and peak memory go beside its log.
views_session = /usr/bin/time -v -o $(VIEWS_DIR)/logs/$(1).time $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/$(1).log
views_memory = @awk -F': ' '/Elapsed/ { time = $$2 } /Maximum resident/ { \
	printf "views: %s took %s, peak memory %.1f GB\n", "$(1)", time, $$2 / 1048576 }' $(VIEWS_DIR)/logs/$(1).time

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v _physical.v .lef _pins.txt \
	$(VIEWS_MODES:%=_%.sdc) $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef))

.PHONY: views views-eco views-check views-fault views-correlate

views: $(VIEWS_DIR)/check.rpt views-correlate

views-eco:
	$(MAKE) --no-print-directory views VIEWS_DB=$(VIEWS_ECO_DB)

$(VIEWS_DIR)/views.stamp: FORCE
	@mkdir -p $(VIEWS_DIR)/logs
	@flow/stamp.sh $@ $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SCRIPTS) $(SDC_FILES) -- "$(TOOL_VERSIONS)"

# GDS: a copy of the stage's own stream
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/views.stamp
	cp -f $(VIEWS_GDS) $@

# Netlists, abstract and pin order
$(addprefix $(VIEWS_DIR)/$(DESIGN),.v _physical.v .lef _pins.txt) &: $(VIEWS_DIR)/views.stamp
	$(call views_session,layout) flow/views_layout.tcl
	$(call views_memory,layout)

# SDC of each mode
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/views.stamp
	VIEWS_MODE=$* $(call views_session,sdc_$*) flow/views_sdc.tcl
	$(call views_memory,sdc_$*)

# SPEF and timing model of each corner, one session a corner
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/views.stamp
	VIEWS_CORNER=$* $(call views_session,corner_$*) flow/views_corner.tcl
	$(call views_memory,corner_$*)

# Own check of the views against the database
$(VIEWS_DIR)/check.rpt: $(VIEW_FILES) scripts/views_facts.tcl scripts/check_views.py
	VIEWS_FACTS=$(VIEWS_DIR)/logs/facts.txt $(call views_session,facts) scripts/views_facts.tcl
	status=0; \
	python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_DIR)/logs/facts.txt $(VIEWS_GDS) > $@.partial || status=1; \
	cat $@.partial; exit $$status
	mv $@.partial $@

views-check:
	rm -f $(VIEWS_DIR)/check.rpt
	$(MAKE) --no-print-directory $(VIEWS_DIR)/check.rpt

# The check must reject views with a fault in each
views-fault: $(VIEWS_DIR)/check.rpt
	scripts/views_fault.sh $(VIEWS_DIR) $(VIEWS_GDS)

# Timing model against flat timing at each corner, on a sample of the ports
views-correlate: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/correlation_%.rpt)

$(VIEWS_DIR)/correlation_%.rpt: $(VIEWS_DIR)/check.rpt scripts/views_correlate.tcl
	VIEWS_CORNER=$* VIEWS_SIDE=flat $(call views_session,correlate_flat_$*) scripts/views_correlate.tcl
	$(call views_memory,correlate_flat_$*)
	VIEWS_CORNER=$* VIEWS_SIDE=model $(call views_session,correlate_model_$*) scripts/views_correlate.tcl
