# Every even-numbered spare set removed
/^ *- spare_[0-9]*[02468]_[0-9a-z]* /d
