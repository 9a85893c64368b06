# Release 1.3 sources: the release 1.1 copy with the patches in eco/status applied

STATUS := $(BUILD)/tiu_status
STATUS_SRC := $(STATUS)/src
STATUS_PATCHES := $(sort $(wildcard eco/status/*.patch))
CLEAN_DIRS += $(STATUS)

STATUS_SOURCES_STAMP := $(call stamp,$(STATUS)/stamps/sources,$(STATUS_PATCHES),$(STATUS_PATCHES))

STATUS_RTL_FILES := $(addprefix $(STATUS_SRC)/,$(RTL_FILES))
STATUS_TOP_RTL := $(filter-out $(STATUS_SRC)/rtl/macros/%,$(STATUS_RTL_FILES))

.PHONY: status-sources
status-sources: $(STATUS_SRC)/applied

$(STATUS_SRC)/applied: $(ECO_SRC)/applied $(STATUS_SOURCES_STAMP)
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	tar -C $(ECO_SRC) --exclude=./applied -cf - . | tar -xf - -C $(STATUS_SRC)
	for patch in $(STATUS_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(STATUS_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	printf '%s\n' $(STATUS_PATCHES) > $@

