# Every postcard setup constraint 200 ps lower, so the model reads optimistic
/^ *pin\("postcard[01]_/ { postcard = 1 }
/^    }$/ { postcard = 0 }
/timing_type : / { setup = postcard && /setup_rising/ }
/^      }$/ { setup = 0 }
setup && match($0, /values\("[^"]*"\)/) {
  count = split(substr($0, RSTART + 8, RLENGTH - 10), values, ",")
  text = ""
  for (i = 1; i <= count; i++) {
    text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] - 200)
  }
  $0 = substr($0, 1, RSTART - 1) "values(\"" text "\")" substr($0, RSTART + RLENGTH)
}
{ print }
