# estimate from the extraction rules
# Read after the per-layer values, the rule file makes every later estimate of this session foretell the
# extraction of the global routes, neighbours and non-default rules included. The file is the platform's
# rules scaled per layer so that the forecast follows OpenRCX, not the layout tool's own extraction.
if {![file readable $::env(FORECAST_RULES)]} {
  error "no forecast rules $::env(FORECAST_RULES); make tech writes them"
}
set_extraction_rules_file $::env(FORECAST_RULES)
