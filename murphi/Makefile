SHELL := /bin/bash
BUILD := $(abspath ../build/murphi)
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 2
MUTANTS := mutants.txt

CONFIGS := miss_resets miss_reads miss_victims miss_eras miss_ages miss_clean pipeline_updates pipeline_epochs pipeline_sweeps pipeline_ages

miss_resets_MODEL := miss_protocol
miss_resets_SET :=
miss_reads_MODEL := miss_protocol
miss_reads_SET := READS=true VB_DEPTH=1 SRAM_RESETS=0
miss_victims_MODEL := miss_protocol
miss_victims_SET := READS=true PARK_DEPTH=1 SRAM_RESETS=0
miss_eras_MODEL := miss_protocol
miss_eras_SET := SERIES=2 WAYS=1 ENTRIES=1 PARK_DEPTH=1 VB_DEPTH=1 ERAS=true
miss_ages_MODEL := miss_protocol
miss_ages_SET := SERIES=2 WAYS=1 ENTRIES=1 PARK_DEPTH=1 VB_DEPTH=1 VALUES=1 QUIET=true ERAS=true CORE_RESETS=1
miss_clean_MODEL := miss_protocol
miss_clean_SET := SERIES=2 WAYS=1 ENTRIES=1 PARK_DEPTH=1 VB_DEPTH=1 VALUES=1 READS=true QUIET=true ERAS=true \
	SRAM_RESETS=0
pipeline_updates_MODEL := update_pipeline
pipeline_updates_SET :=
pipeline_epochs_MODEL := update_pipeline
pipeline_epochs_SET := SERIES=2 WAYS=1 EPOCHS=2 SNAPSHOTS=true
pipeline_sweeps_MODEL := update_pipeline
pipeline_sweeps_SET := PARK_DEPTH=1 SWEEPS=true VOIDS=true
pipeline_ages_MODEL := update_pipeline
pipeline_ages_SET := SERIES=2 WAYS=1 ENTRIES=1 PARK_DEPTH=2 READS=true SWEEPS=true AGES=true VOIDS=true

# a configuration is its model with some constants replaced
setting = -e 's/^  $(word 1,$(subst =, ,$(1))): .*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

.PHONY: all mutants clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(BUILD)/READY

$(BUILD)/READY: $(foreach c,$(CONFIGS),$(BUILD)/$(c).pass)
	cat $^ > $@.new
	mv $@.new $@
	cat $@

$(BUILD)/%.pass: $(BUILD)/% run_model.sh
	rm -f $(BUILD)/READY
	./run_model.sh $< $(BUILD)/$*.log > $@.new || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@
	cat $@

.SECONDEXPANSION:
$(BUILD)/%.m: $$($$*_MODEL).m
	mkdir -p $(BUILD)
	sed -e '' $(foreach s,$($*_SET),$(call setting,$(s))) $< > $@
	for s in $($*_SET); do grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "$@: $$s not applied"; rm -f $@; exit 1; }; done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# every planted fault must be found, each for its own reason
mutants:
	mkdir -p $(BUILD)/mutants
	status=0; \
	while read config fault expected; do \
	    case "$$config" in ""|"#"*) continue ;; esac; \
	    name=$${config}_fault$$fault; \
	    $(MAKE) --no-print-directory $(BUILD)/$$config.m > /dev/null || exit 1; \
	    sed -e "s/^  FAULT: 0;/  FAULT: $$fault;/" $(BUILD)/$$config.m > $(BUILD)/mutants/$$name.m; \
	    grep -q "^  FAULT: $$fault;" $(BUILD)/mutants/$$name.m || exit 1; \
	    $(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/mutants/$$name.c $(BUILD)/mutants/$$name.m || exit 1; \
	    $(CC) $(CFLAGS) -o $(BUILD)/mutants/$$name $(BUILD)/mutants/$$name.c -lpthread || exit 1; \
	    ./run_model.sh $(BUILD)/mutants/$$name $(BUILD)/mutants/$$name.log "$$expected" || status=1; \
	done < $(MUTANTS); \
	exit $$status

clean:
	rm -rf $(BUILD)
