r33: r31's keep-out with r32's Metal3 adjustment, stopped in the route stage
=============================================================================

Started at 02:17Z in a copy of the tree, when r30's detailed route had
stalled, as the fallback for r31: the spine-side mouth keep-out of r31 and
Metal3's global route adjustment at 0.15 (r32). The clock tree stage gave
r31's figures (+0.018 ns setup slow, +0.050 ns hold fast), and global route
left 21 overflows (Metal2 2, Metal3 8, Metal5 11), against 134 in r31 and 237 in r30. It was stopped at
02:59Z in the repair after global route, once r31's detailed route had
converged, because its chain would not have ended inside the session. Its
two changes together are the candidate for the next layout run if the ch2
mouth needs more room.
