# MURPHI MODELS

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/model/murphi
MURPHI_THREADS := 2
MURPHI_TIMEOUT := 300

.PHONY: model model-xbar model-reorder model-counterexamples

model: model-xbar model-reorder model-counterexamples

# Build a verifier: $(1) name, $(2) model file, $(3) threads
define murphi_build
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(3) --output $(MURPHI_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

# Run a verifier that must find no error: $(1) name
define murphi_pass
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 \
	  || { tail -n 60 $(MURPHI_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$(1).log
	@echo "$(1): passed, $$(grep 'rules fired' $(MURPHI_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

# Run a variant that must fail with the given error: $(1) name, $(2) error text
define murphi_fail
	! timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1
	grep -q "error trace for the error" $(MURPHI_BUILD)/$(1).log
	grep -q "$(2)" $(MURPHI_BUILD)/$(1).log \
	  || { tail -n 20 $(MURPHI_BUILD)/$(1).log; echo "$(1): failed, but not with $(2)"; exit 1; }
	@echo "$(1): counterexample found as expected ($(2)), $$(grep -c '^Rule' $(MURPHI_BUILD)/$(1).log) edges"
endef

# Make a variant with one constant changed: $(1) source, $(2) name, $(3) old line, $(4) new line
define murphi_variant
	mkdir -p $(MURPHI_BUILD)
	sed 's/^  $(3)/  $(4)/' $(1) > $(MURPHI_BUILD)/$(2).m
	grep -q "^  $(4)" $(MURPHI_BUILD)/$(2).m
endef

model-xbar:
	$(call murphi_build,xbar_protocol,$(MURPHI_SOURCE)/xbar_protocol.m,$(MURPHI_THREADS))
	$(call murphi_pass,xbar_protocol)

model-reorder:
	$(call murphi_build,reorder,$(MURPHI_SOURCE)/reorder.m,$(MURPHI_THREADS))
	$(call murphi_pass,reorder)

# COUNTEREXAMPLES

# One thread, so that the search is breadth first and the trace is the same
# shortest one on every run.
model-counterexamples:
	$(call murphi_variant,$(MURPHI_SOURCE)/xbar_protocol.m,xbar_forbidden_order,FORBIDDEN_ORDER: false;,FORBIDDEN_ORDER: true;)
	$(call murphi_build,xbar_forbidden_order,$(MURPHI_BUILD)/xbar_forbidden_order.m,1)
	$(call murphi_fail,xbar_forbidden_order,deadlock)
	$(call murphi_variant,$(MURPHI_SOURCE)/reorder.m,reorder_no_forwarding,FORWARDING: true;,FORWARDING: false;)
	$(call murphi_build,reorder_no_forwarding,$(MURPHI_BUILD)/reorder_no_forwarding.m,1)
	$(call murphi_fail,reorder_no_forwarding,deadlock)
	$(call murphi_variant,$(MURPHI_SOURCE)/reorder.m,reorder_one_spare,SPARE_SLOTS: 2;,SPARE_SLOTS: 1;)
	$(call murphi_build,reorder_one_spare,$(MURPHI_BUILD)/reorder_one_spare.m,1)
	$(call murphi_fail,reorder_one_spare,ring overflow)
