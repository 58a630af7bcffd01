# Echo synthesizer, layout change 3 (metal-only fix on the spare cells): the specification's limits, unchanged.
include = "signoff/echo_synthesizer.limits.toml"
