# Python reference model
REFMODEL_BUILD := $(BUILD)/refmodel

# pytest exits with status 5 when it collects no test, so an empty run fails too
.PHONY: refmodel-test
refmodel-test:
	mkdir -p $(REFMODEL_BUILD)
	PYTHONPATH=$(CURDIR):$(CURDIR)/lab PYTHONDONTWRITEBYTECODE=1 \
		python3 -m pytest -q -p no:cacheprovider --junitxml=$(REFMODEL_BUILD)/results.xml \
		tests/refmodel
