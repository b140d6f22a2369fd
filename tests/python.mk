# PYTHON ENVIRONMENT
# The own checks run in a virtual environment of their own, built from the
# pinned list without the machine's site packages. KLayout's module is not in
# it: the GDS merge and the hand-off check's GDS step keep the machine's
# $(PYTHON_EXE) through GDS_PYTHON.
PYTHON_ENV := $(BUILD)/python
PYTHON_REQUIREMENTS := tests/requirements.txt
PYTHON_READY := $(PYTHON_ENV)/ready
TEST_PYTHON := $(PYTHON_ENV)/bin/python -B

.PHONY: python-env

python-env: $(PYTHON_READY)

# The hash is replaced only when the list or the base interpreter changes,
# so a touched but unchanged list rebuilds nothing.
$(PYTHON_ENV).hash: $(PYTHON_REQUIREMENTS) FORCE
	@mkdir -p $(@D)
	@{ python3 --version; cat $<; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# pip runs without a cache because CI may leave HOME unset or unwritable.
$(PYTHON_READY): $(PYTHON_ENV).hash
	@echo "python: environment from $(PYTHON_REQUIREMENTS)"
	@rm -rf $(PYTHON_ENV)
	@python3 -m venv $(PYTHON_ENV)
	@$(PYTHON_ENV)/bin/python -m pip install --no-cache-dir --disable-pip-version-check --no-input \
	  -r $(PYTHON_REQUIREMENTS) > $(PYTHON_ENV)/install.log 2>&1 || \
	  { echo "python: FAIL, pip did not install $(PYTHON_REQUIREMENTS) (see $(PYTHON_ENV)/install.log)"; \
	    tail -5 $(PYTHON_ENV)/install.log | sed "s/^/  /"; exit 1; }
	@touch $@

# SCRIPTS
# Every script of the checks waits for the environment, so a rule that names
# its script as a prerequisite runs after the environment is built. The cell
# counts name no prerequisite at all.
$(wildcard tests/*/*.py tests/cases/*/*.py doc/*.py): | $(PYTHON_READY)
cell-counts: | $(PYTHON_READY)
