# Obstruct the whole die on every layer without an outline, as release 1.1 did
/^  OBS$/,/^  END$/{
/^    LAYER OVERLAP ;$/d
/^     RECT /d
/^    LAYER .* ;$/a\
     RECT  0 0 2650 3650 ;
}
