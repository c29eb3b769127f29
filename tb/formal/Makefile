# ============================================================================
# Makefile
# Lane proofs of two mutants that no test can show
# ============================================================================

# Each proof has a fault task that must fail; sby exits 0 only when every
# proof passes and every fault task fails.
OUT ?= ../../build/formal

.PHONY: all clean $(TASKS)

TASKS := square square_fault angle angle_fault

all: $(TASKS)

$(TASKS):
	sby -f lane_mutants.sby -d $(OUT)/$@ $@

clean:
	rm -rf $(addprefix $(OUT)/,$(TASKS))
