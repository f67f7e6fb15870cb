109s/ \& symcap_busy;/;/
