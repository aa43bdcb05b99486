# ======================================================================
# renamed_port.tcl  Renames a port, so the SDC names one that is gone
# ======================================================================

[[ord::get_db_block] findBTerm req_credit] rename req_credit_spare
