# Hand-off views of both levels, collected in build/views/<level>/

VIEWS_DIR ?= build/views
VIEW_CORNERS = ss tt ff

# $(1) level, $(2) build folder
define level_views
VIEW_FILES += $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	install -D -m 644 $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(2)/6_final.v
	install -D -m 644 $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	install -D -m 644 $$< $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
	install -D -m 644 $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	install -D -m 644 $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(2)/$(1)_%.spef
	install -D -m 644 $$< $$@
endef

VIEW_FILES :=
$(eval $(call level_views,pbf_slice,$(SLICE_BUILD)))
$(eval $(call level_views,pbf,$(TOP_BUILD)))

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)
