saturating_counters
