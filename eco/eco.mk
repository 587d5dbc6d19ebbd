.PHONY: eco-src eco-rtl ci-eco

# the patched RTL and testbench are a copy in the ECO's build folder, made again on every call
ECO_BUILD ?= $(CURDIR)/build/hdec_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

eco-rtl: eco-src
	signoff run signoff/hdec_eco.toml --only lock,design,bench,mutants -j $(THREADS)

# the write-back's RTL checks, at the commit whose RTL its patches fit
ci-eco:
	$(MAKE) --no-print-directory eco-rtl THREADS=4
	$(MAKE) --no-print-directory eco-upset-run

include eco/bench.mk
include eco/layout.mk
