formal_build := build/formal

.PHONY: model
model: $(formal_build)/slc_messages.pass $(formal_build)/slc_pipeline.pass

# rumur is Debian's package of that name; a machine without it gets it here
$(formal_build)/%.c: formal/%.m
	@mkdir -p $(formal_build)
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --threads 4 --output $@ $<

$(formal_build)/%: $(formal_build)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes fails with exit code 124
$(formal_build)/%.pass: $(formal_build)/%
	timeout 300 $< > $(formal_build)/$*.log 2>&1 || { tail -n 30 $(formal_build)/$*.log; exit 1; }
	tail -n 5 $(formal_build)/$*.log
	touch $@
