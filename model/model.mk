MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600

model_queues := s/^  CONNS: 2;/  CONNS: 1;/; s/^  QUEUES: 1;/  QUEUES: 2;/
model_repl := s/^  CONNS: 2;/  CONNS: 1;/; s/^  REPLICATE: false;/  REPLICATE: true;/
model_fault = s/^  FAULT: 0;/  FAULT: $(1);/

# build and run one variant: name, model, sed script, then "pass" or the text the counterexample must show. A broken
# variant runs on one thread, since with two the first invariant to fail can differ from run to run (queue_fault2
# once stopped on "open chains are intact").
define model_variant
$(MODEL_BUILD)/$(1).done: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(if $(filter pass,$(4)),$(MODEL_THREADS),1) --deadlock-detection off --colour off -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
ifeq ($(4),pass)
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@grep 'states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
else
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log
	grep -q '$(4)' $(MODEL_BUILD)/$(1).log
	@echo '$(1): counterexample found ($(4))'
endif
	touch $$@
MODEL_RESULTS += $(MODEL_BUILD)/$(1).done
endef

# the design
$(eval $(call model_variant,queue_merge,queue_protocol,,pass))
$(eval $(call model_variant,queue_queues,queue_protocol,$(model_queues),pass))
$(eval $(call model_variant,queue_repl,queue_protocol,$(model_repl),pass))
$(eval $(call model_variant,pipeline,ingress_pipeline,,pass))

# broken rules, each of which must give a counterexample
$(eval $(call model_variant,queue_fault1,queue_protocol,$(call model_fault,1),queues and discard list are intact))
$(eval $(call model_variant,queue_fault2,queue_protocol,$(call model_fault,2),queues and discard list are intact))
$(eval $(call model_variant,queue_fault3,queue_protocol,$(model_repl); $(call model_fault,3),wait list is intact))
$(eval $(call model_variant,queue_fault4,queue_protocol,$(call model_fault,4),frame leaves without its first cell))
$(eval $(call model_variant,queue_fault5,queue_protocol,$(model_queues); $(call model_fault,5),frame changes header))
$(eval $(call model_variant,queue_fault6,queue_protocol,$(call model_fault,6),liveness property))
$(eval $(call model_variant,queue_fault7,queue_protocol,$(model_repl); $(call model_fault,7),open chains are intact))
$(eval $(call model_variant,queue_fault8,queue_protocol,$(model_queues); $(call model_fault,8),frame leaves without its first cell))
$(eval $(call model_variant,pipeline_fault1,ingress_pipeline,$(call model_fault,1),stale merge state))
$(eval $(call model_variant,pipeline_fault2,ingress_pipeline,$(call model_fault,2),stale merge state))
$(eval $(call model_variant,pipeline_fault3,ingress_pipeline,$(call model_fault,3),stale entry))

.PHONY: model model-clean model-tools
model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }

$(MODEL_RESULTS): | model-tools

model: $(MODEL_RESULTS)

model-clean:
	rm -rf $(MODEL_BUILD)
