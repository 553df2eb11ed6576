# INPUT STAMPS
# A stage depends on T.sum, the checksums of its inputs beside its first target T. The stamp
# is written again only when an input's content changes, so a touched script or a database
# saved again with the same bytes redoes nothing after it. Settings from the command line,
# such as FLOW_THREADS, are not inputs, so the thread count is pinned.
stamp_inputs = $(sort $(filter-out FORCE,$^))

# Make -n writes the stamps too, so it lists the stages whose own inputs changed but none
# after them. A new stamp takes its newest input's date, so that a target built before the
# stamp existed is judged by date once.
define stamp
+@mkdir -p $(@D); newest=; \
for input in $(stamp_inputs); do \
  if [ -e $$input ]; then sha256sum $$input; [ $$input -ot "$$newest" ] || newest=$$input; \
  else echo "missing  $$input"; fi; \
done > $@.new; \
if [ ! -e $@ ]; then touch -r "$$newest" $@.new 2>/dev/null || true; mv $@.new $@; \
elif cmp -s $@.new $@; then rm $@.new; \
else mv $@.new $@; echo "$@: inputs changed"; fi
endef
