# Damaged block abstract

# Widen the outline by one site
/^ *SIZE .* BY / { $2 = $2 + 0.48; print "  " $0; next }

# Move the first stream pin up by one track
/^ *PIN fb_data\[0\]$/ { moving = 1 }
/^ *END fb_data\[0\]$/ { moving = 0 }
moving && /^ *RECT / { $3 = $3 + 0.42; $5 = $5 + 0.42; print "        " $0; next }

# Block TopMetal2 over one corner
/^ *OBS$/ { print; print "    LAYER TopMetal2 ;"; print "     RECT  0 0 10 10 ;"; next }

{ print }
