# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of its inputs and is rewritten only when that hash changes, so file
# dates from a checkout or a copy never trigger a rebuild. The temporary file
# carries the shell's process number, so that two make runs that share the
# build folder do not race on it.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# A setting of the flow's configuration, as written there
flow_setting = $(strip $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk))
