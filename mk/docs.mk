# reStructuredText check of the documents, which must also refuse a known broken document
DOCS := doc/*.rst runs/*.rst tests/*/README.rst tests/unit/*/README.rst refmodel/README.rst \
        lab/README.rst

.PHONY: docs-check
docs-check:
	@set -e; count=0; for file in $(DOCS); do \
	    python3 -m docutils --halt=warning --report=warning "$$file" /dev/null; \
	    count=$$((count + 1)); \
	done; \
	if python3 -m docutils --halt=warning --report=warning tests/cases/docs/broken.rst /dev/null \
	    2> /dev/null; then echo "documents: tests/cases/docs/broken.rst was accepted"; exit 1; fi; \
	echo "documents: clean, $$count files"
