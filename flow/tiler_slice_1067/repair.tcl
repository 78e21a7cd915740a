# tiler_slice repair on the routed database at 1066.7 MHz

# A metal-only ECO cannot resize, and routing the slice again moved untouched
# coverage paths by 3.8 to 9.6 ps in the base's ECOs. Setup is repaired 25 ps
# beyond the constraints so that the slice signs off with at least 15 ps.
set setup_margin 25
