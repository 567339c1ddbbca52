# The late model under an early library name, so min paths take the max arrivals
s/^library (\([A-Za-z0-9_]*\)) {$/library (\1_early) {/
