# Release variant of the slice
# The slice's release build and its ECO live in the flow variants SLICE_RELEASE_VARIANT and
# SLICE_RELEASE_VARIANT_eco. The sign-off configurations name the ECO variant's files, and
# check-release-variant holds them to this name.
SLICE_RELEASE_VARIANT := release

# Release variant of the top
# The top is routed in variant base and takes its flavor swaps in base_eco (make engine-eco). The
# routed ECO with repair (make engine-eco-route, variant base_eco_reco) is not part of the release:
# on top route 6 it took setup from -35.6 to -700.2 ps (top routed ECO 1). Both top sign-off
# configurations name the release variant, and check-release-variant holds them to it.
ENGINE_RELEASE_VARIANT := base_eco
