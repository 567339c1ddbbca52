# VDD and VSS as plain input pins, without voltages, as write_timing_model gives them
/^ *voltage_map (/d
s/^\( *\)pg_pin("\([A-Za-z0-9_]*\)") {$/\1pin("\2") {/
s/^\( *\)voltage_name : .*;$/\1direction : input;/
s/^\( *\)pg_type : .*;$/\1capacitance : 0.0000;/
