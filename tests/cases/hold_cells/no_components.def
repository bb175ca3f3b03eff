VERSION 5.8 ;
DESIGN rxc_top ;
END DESIGN
