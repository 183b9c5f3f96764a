# Change one character of the constraints' title, so that the size stays and the checksum differs
s/Created by write_sdc/Created by write_sdC/
