build := ../build/model
threads := 4
limit := 300
CC ?= cc
CFLAGS := -O2 -mcx16

models := messages pipeline

.PHONY: all model-faults clean rumur
.SECONDARY:

all: $(models:%=$(build)/%.log)

# Debian's rumur is installed on a machine that lacks it. The package list is refreshed only
# when the first attempt fails, since a new machine may have none.
sudo := $(if $(filter 0,$(shell id -u)),,sudo)

rumur:
	@command -v rumur > /dev/null || { \
	  echo "installing rumur"; \
	  $(sudo) apt-get install -y rumur || { $(sudo) apt-get update && $(sudo) apt-get install -y rumur; }; \
	}
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }

$(build) $(build)/faults:
	mkdir -p $@

$(build)/%.c: %.m | $(build) rumur
	rumur --threads $(threads) --output $@ $<

$(build)/%: $(build)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out or an unhit cover fails the run like any error
$(build)/%.log: $(build)/%
	@echo "checking $*"
	@timeout $(limit) $< > $(build)/$*.out 2>&1; status=$$?; \
	grep -E 'error|No error|states, ' $(build)/$*.out; \
	if [ $$status -ne 0 ]; then echo "$* failed (status $$status), see $(build)/$*.out"; exit 1; fi
	@mv $(build)/$*.out $@

# each line of faults.list names a model, a switch, its bad value and the error the run must report
model-faults: faults.list messages.m pipeline.m | $(build)/faults rumur
	@while read model switch value expected; do \
	  copy=$(build)/faults/$$model-$$switch; \
	  sed "s/^  $$switch : [01];/  $$switch : $$value;/" $$model.m > $$copy.m; \
	  grep -q "^  $$switch : $$value;" $$copy.m || { echo "$$switch not found in $$model.m"; exit 1; }; \
	  rumur --threads 1 --output $$copy.c $$copy.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$copy $$copy.c -lpthread || exit 1; \
	  if timeout $(limit) $$copy > $$copy.out 2>&1; then echo "$$model $$switch=$$value: passed, expected a failure"; exit 1; fi; \
	  grep -q "$$expected" $$copy.out || { echo "$$model $$switch=$$value: failed for another reason, see $$copy.out"; exit 1; }; \
	  echo "$$model $$switch=$$value: fails as expected ($$expected)"; \
	done < faults.list

clean:
	rm -rf $(build)
