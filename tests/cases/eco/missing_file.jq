.files += ["rtl/missing.sv"]
