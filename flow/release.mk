# Release variant of the slice
# The slice's release build and its ECO live in the flow variants SLICE_RELEASE_VARIANT and
# SLICE_RELEASE_VARIANT_eco. The sign-off configurations name the ECO variant's files, and
# check-release-variant holds them to this name.
SLICE_RELEASE_VARIANT := release

# Release variant of the top
# The top is routed in variant base and takes its flavor swaps in base_eco (make engine-eco). The
# nets of the detailed router's last violations are then routed again, with no cell changed, in
# base_eco_drc (make engine-eco-route with ENGINE_ROUTE_ECO_REPAIR=0), and the swap ECO runs once
# more on that database, in base_eco_drc_eco (top route 11). The routed ECO's whole repair, which
# takes the slew misses, is not part of the release: on top route 11 its detailed route was
# stopped unfinished at 14,317 markers after its first pass. Both top sign-off configurations name
# the release variant, and check-release-variant holds them to it.
ENGINE_RELEASE_VARIANT := base_eco_drc_eco
