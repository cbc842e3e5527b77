# content stamps
# A stage is redone when the content of one of its inputs changes, not its
# date: a checkout laid anew gives every file a new date, while a build folder
# kept outside the checkout holds the results of the same content. Each source
# file has a stamp under $(STAMPS) that holds its SHA-256 and is rewritten only
# when that changes; the rules name the stamps, never the files. A stamp that
# does not exist yet is written with the present date, so a build folder from
# before the stamps is rebuilt once.
STAMPS ?= $(BUILD)/stamps
# the including file's default goal stays its own
stamps_goal := $(.DEFAULT_GOAL)
stamp = $(patsubst %,$(STAMPS)/%.sum,$(1))
# the source file behind a rule's first prerequisite
source = $(patsubst $(STAMPS)/%.sum,%,$<)

$(STAMPS)/%.sum: FORCE
	@test -f $* || { echo "$*: no such file" >&2; exit 1; }; \
	  mkdir -p $(@D); sum=$$(sha256sum < $* | cut -c1-64); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

# the list of RTL files, so that an added or removed file counts as a change
$(STAMPS)/verilog_files.list: FORCE
	@mkdir -p $(@D); list="$(VERILOG_FILES)"; \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$list" ]; then echo "$$list" > $@; fi

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := $(stamps_goal)
