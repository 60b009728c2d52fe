# Lab package: its tests, its register table against the interface description, and an install
LAB_BUILD := $(BUILD)/lab

# The package is installed from a copy, because setuptools leaves its build folders in the
# source tree. pip fetches the build backend (setuptools) from the package index. The installed
# command runs without PYTHONPATH, so that it cannot fall back on the checkout.
.PHONY: lab-test
lab-test:
	rm -rf $(LAB_BUILD) && mkdir -p $(LAB_BUILD)
	PYTHONPATH=$(CURDIR):$(CURDIR)/lab PYTHONDONTWRITEBYTECODE=1 \
		python3 -m pytest -q -p no:cacheprovider --junitxml=$(LAB_BUILD)/results.xml lab/tests
	python3 -m esino_lab.doccheck doc/interface.rst
	cp -r lab $(LAB_BUILD)/source
	python3 -m venv $(LAB_BUILD)/venv
	$(LAB_BUILD)/venv/bin/pip install -q --disable-pip-version-check $(LAB_BUILD)/source \
		> $(LAB_BUILD)/install.log 2>&1 || { cat $(LAB_BUILD)/install.log; exit 1; }
	cd $(LAB_BUILD) && env -u PYTHONPATH venv/bin/esino-lab --help > help.txt
	grep -q 'trace-compare' $(LAB_BUILD)/help.txt
