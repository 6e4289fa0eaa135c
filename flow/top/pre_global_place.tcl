# Before global placement: the relay groups and the column joins go to
# their places and are held there (FIRM), so that the global placer puts the
# logic around them where they really are. post_global_place.tcl places them
# again and releases them for detailed placement.
source [file join [file dirname [info script]] relays.tcl]
top_place_relays FIRM
top_place_joins FIRM
