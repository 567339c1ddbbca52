# VDD and VSS left out
/^ *pg_pin("[A-Za-z0-9_]*") {$/,/^ *}$/d
