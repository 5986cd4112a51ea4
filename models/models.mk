# MODEL CHECKING
MURPHI_SRC := models
MURPHI_OUT := build/models
MURPHI_THREADS := 2
MURPHI_LIMIT := 300
MURPHI_MODELS := pipeline messages
MURPHI_MUTANTS = $(shell python3 $(MURPHI_SRC)/mutate.py list)
RUMUR_OPTIONS := --deadlock-detection stuck --threads $(MURPHI_THREADS)

.PHONY: model model-mutants

model: $(addprefix $(MURPHI_OUT)/,$(MURPHI_MODELS))
	@status=0; for m in $(MURPHI_MODELS); do \
	  sh $(MURPHI_SRC)/run.sh pass $(MURPHI_OUT)/$$m $(MURPHI_OUT)/$$m.log $(MURPHI_LIMIT) || status=1; \
	done; exit $$status

model-mutants: $(addprefix $(MURPHI_SRC)/,$(addsuffix .m,$(MURPHI_MODELS))) $(MURPHI_SRC)/mutate.py
	@test -n "$(MURPHI_MUTANTS)" || { echo "FAIL model-mutants: no mutants listed"; exit 1; }
	@mkdir -p $(MURPHI_OUT)/mutants
	@status=0; for m in $(MURPHI_MUTANTS); do \
	  python3 $(MURPHI_SRC)/mutate.py $$m $(MURPHI_SRC) $(MURPHI_OUT)/mutants || { status=1; continue; }; \
	  rumur --quiet $(RUMUR_OPTIONS) --output $(MURPHI_OUT)/mutants/$$m.c $(MURPHI_OUT)/mutants/$$m.m \
	    && cc -O2 -mcx16 -o $(MURPHI_OUT)/mutants/$$m $(MURPHI_OUT)/mutants/$$m.c -lpthread \
	    || { echo "FAIL $$m: does not build"; status=1; continue; }; \
	  sh $(MURPHI_SRC)/run.sh fail $(MURPHI_OUT)/mutants/$$m $(MURPHI_OUT)/mutants/$$m.log $(MURPHI_LIMIT) \
	    $(MURPHI_OUT)/mutants/$$m.expect || status=1; \
	done; exit $$status

$(MURPHI_OUT)/%.c: $(MURPHI_SRC)/%.m
	@mkdir -p $(MURPHI_OUT)
	rumur --quiet $(RUMUR_OPTIONS) --output $@ $<

$(MURPHI_OUT)/%: $(MURPHI_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
