# Release 1.5 sources, synthesis and bench

ECO_BUILD ?= build/eco
ECO_THREADS ?= 4
ECO_PATCH := eco/release-1.5.patch
ECO_SRC = $(ECO_BUILD)/src
ECO_COPY := rtl models model tb tests doc/interface.rst doc/plan.rst flow/settings.tcl $(FUNC_SDC) design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-bench eco-cases-check

# Content of each eco stage's inputs
$(ECO_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "SYMBOLS_PER_CYCLE=$(SYMBOLS_PER_CYCLE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $* changed"; fi

$(ECO_BUILD)/hash/source.sha: $(ECO_PATCH) eco/eco.mk $(sort $(shell find $(ECO_COPY) -type f -not -path '*/__pycache__/*'))
$(ECO_BUILD)/hash/synth.sha: $(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC)

# Every path of the copy's design.json, moved into the copy
# The sign-off command reads these paths from the project's root.
define eco_design_py
import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
with open(path) as handle:
    design = json.load(handle)
moved = []

def move(name):
    if not os.path.exists(os.path.join(copy, name)):
        sys.exit("eco: FAIL, design.json names %s, which is not in the copy" % name)
    moved.append(name)
    return copy + "/" + name

bench = design["bench"]
flow = design["flow"]
for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data"),
                   (flow, "sdc"), (design["lineage"], "documents")):
    table[key] = [move(name) for name in table[key]]
for table, key in ((design, "spec"), (design, "model"), (flow, "config")):
    table[key] = move(table[key])

# The testbench reads its cases from tests/cases unless told otherwise
cases = move("tests/cases")
bench["plusargs"] = [value + " +cases=" + cases for value in bench["plusargs"]]

def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value

left = [value for value in strings(design) if not value.startswith(copy + "/") and os.path.exists(os.path.join(copy, value))]
if left:
    sys.exit("eco: FAIL, design.json paths left outside the copy: %s" % ", ".join(left))
with open(path, "w") as handle:
    json.dump(design, handle, indent=1)
print("eco: design.json with %d paths under %s" % (len(moved), copy))
endef
export eco_design_py

# Copy, patch, cases and design.json
eco-source: $(ECO_BUILD)/source.done
$(ECO_BUILD)/source.done: $(ECO_BUILD)/hash/source.sha
	@rm -f $@
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@echo "eco: copy of the sources in $(ECO_SRC)"
	@cp -r --parents $(ECO_COPY) $(ECO_SRC)/
	@echo "eco: applying $(ECO_PATCH)"
	@cd $(ECO_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  > $(abspath $(ECO_BUILD))/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; echo "eco: FAIL, $(ECO_PATCH) does not apply"; exit 1; }
	@sed 's/^/  /' $(ECO_BUILD)/patch.log
	@if grep -q "^Hunk\|offset\|fuzz" $(ECO_BUILD)/patch.log || [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "eco: FAIL, $(ECO_PATCH) applies only with offsets or rejects"; exit 1; fi
	@echo "eco: bench cases from the patched generator"
	@cd $(ECO_SRC) && python3 model/make_cases.py
	@python3 -c "$$eco_design_py" $(ECO_SRC)
	@touch $@

$(ECO_RTL_FILES): $(ECO_BUILD)/source.done ;

# Synthesis of the copy with the base's settings
# Only the RTL files of the base are read, so a file that the patch adds fails here.
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v
$(ECO_BUILD)/synth/$(DESIGN).v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/$(DESIGN).v: FLOW_THREADS := $(ECO_THREADS)
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/hash/synth.sha
	@rm -f $@
	@mkdir -p $(ECO_BUILD)/logs $(@D)
	@test "$$(ls $(ECO_SRC)/rtl/*.sv | wc -l)" -eq $(words $(RTL_FILES)) || { \
	  echo "eco: FAIL, $(ECO_SRC)/rtl holds other files than $(words $(RTL_FILES))"; exit 1; }
	@echo "eco: synthesis of $(ECO_SRC)/rtl, SYMBOLS_PER_CYCLE=$(SYMBOLS_PER_CYCLE), $(FLOW_THREADS) threads"
	@$(call synth_run,$(@D),$(ECO_BUILD)/logs/synth.log) || { tail -n 20 $(ECO_BUILD)/logs/synth.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_BUILD)/logs/synth.log
	@if grep -qi "^error" $(ECO_BUILD)/logs/synth.log || [ "$$(tail -n 1 $@)" != "endmodule" ]; then \
	  echo "eco: FAIL, synthesis did not end cleanly, see $(ECO_BUILD)/logs/synth.log"; rm -f $@; exit 1; fi

# Every bench run of the copy, its merge and configuration unit test and the model tests
eco-bench: $(ECO_BUILD)/source.done
	@runs=$$(python3 -c 'import json, sys; print(" ".join(word.split("=", 1)[1] for value in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in value.split() if word.startswith("+test=")))' $(ECO_SRC)/design.json) \
	  || { echo "eco: FAIL, no runs in $(ECO_SRC)/design.json"; exit 1; }; \
	for run in filter_reset revision; do \
	  case " $$runs " in *" $$run "*) ;; *) echo "eco: FAIL, design.json lists no run $$run"; exit 1 ;; esac; \
	done; \
	echo "eco: bench runs $$runs"; \
	cd $(ECO_SRC) && bash tests/bench/run_bench.sh -j $(ECO_THREADS) $$runs
	cd $(ECO_SRC) && sh tests/unit/merge_config/run.sh
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model

# Cases of the copy against its model
eco-cases-check: $(ECO_BUILD)/source.done
	cd $(ECO_SRC) && python3 model/make_cases.py --check
