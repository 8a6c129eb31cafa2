# Release variant of the slice
# The slice's release build and its ECO live in the flow variants SLICE_RELEASE_VARIANT and
# SLICE_RELEASE_VARIANT_eco. The sign-off configurations name the ECO variant's files, and
# check-release-variant holds them to this name.
SLICE_RELEASE_VARIANT := release

# Release variant of the top
# The top is routed in variant base, takes its flavor swaps in base_eco (make engine-eco), and has
# its routed slew, setup and hold repaired and the router's last violations routed again in
# base_eco_reco (make engine-eco-route). Both top
# sign-off configurations name it, and check-release-variant holds them to it.
ENGINE_RELEASE_VARIANT := base_eco_reco
