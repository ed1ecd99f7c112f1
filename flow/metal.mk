# Release 1.2: the orbit marker's occupancy, made in metal only on each
# revision's routed layout. This part builds the patched sources of the two
# marker revisions. The base marker revision applies the marker patches to
# the base sources; the hysteresis marker revision applies the hysteresis
# patches first and the marker patches on top of them, in that order.

METAL_BUILD := $(BUILD)/metal
ECO_METAL_BUILD := $(BUILD)/eco_metal
METAL_RTL_PATCH ?= eco/marker_rtl.patch
METAL_MODEL_PATCH ?= eco/marker_model.patch
METAL_BENCH_PATCH ?= eco/marker_bench.patch
METAL_PATCHES = $(METAL_RTL_PATCH) $(wildcard $(METAL_MODEL_PATCH)) $(wildcard $(METAL_BENCH_PATCH))

.PHONY: metal-src eco-metal-src
metal-src: $(METAL_BUILD)/src/patched
eco-metal-src: $(ECO_METAL_BUILD)/src/patched

# patched copy of the sources: $(1) the folder, $(2) the patches in order
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl model tb $(1)/
	@for patch in $(2); do \
	  echo "patched sources $(1): $$patch"; \
	  patch -d $(1) -p1 --batch --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply in $(1)"; exit 1; }; \
	done
	@rejects=$$(find $(1) -name '*.rej' -o -name '*.orig'); \
	[ -z "$$rejects" ] || { echo "rejected hunks in $$rejects"; exit 1; }
	touch $(1)/patched
endef

$(METAL_BUILD)/src/patched: $(METAL_PATCHES) $(wildcard rtl/* model/* tb/*)
	$(call patched_sources,$(METAL_BUILD)/src,$(METAL_PATCHES))

$(ECO_METAL_BUILD)/src/patched: $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(METAL_PATCHES) $(wildcard rtl/* model/* tb/*)
	$(call patched_sources,$(ECO_METAL_BUILD)/src,$(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(METAL_PATCHES))
