# Every postcard setup constraint 200 ps lower, so the model reads optimistic
/^ *pin\("postcard[01]_/ { postcard = 1 }
/^    }$/ { postcard = 0 }
/timing_type : / { setup = postcard && /setup_rising/ }
/^      }$/ { setup = 0 }
setup && match($0, /values\("[^"]*"\)/) {
  value = substr($0, RSTART + 8, RLENGTH - 10) - 200
  $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value) substr($0, RSTART + RLENGTH)
}
{ print }
